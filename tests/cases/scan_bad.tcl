read_db $::env(SCAN_DB)

set block [ord::get_db_block]
set output $::env(SCAN_BAD_DIR)
file mkdir $output

# the next flop of a chain, through any hold buffers on the way
proc si_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  # A flop's output can feed a hold buffer of a functional path too, so every buffer is tried.
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [si_load [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

proc chain {index} {
  set flops {}
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  while {[set next [si_load $net]] ne "NULL"} {
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# a spare tie cell for the faults below
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_fault_tie]
set low [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L] connect $low

# chain 3 cut at its 100th flop
set flop [lindex [chain 3] 99]
set cut_from [[$flop findITerm SI] getNet]
reconnect $flop SI $low
write_db $output/chain_cut.odb
reconnect $flop SI $cut_from

# chain 9 emptied, its output taken from the net into the chain's first SI, which comes from
# the scan_in[9] buffer: through the port buffer where the port has one, else straight
set out [$block findBTerm "scan_out\[9\]"]
set first [[[lindex [chain 9] 0] findITerm SI] getNet]
set feed NULL
foreach iterm [[$out getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set feed [[$iterm getInst] findITerm A]
  }
}
if {$feed ne "NULL"} {
  set last [$feed getNet]
  $feed disconnect
  $feed connect $first
  write_db $output/chain_empty.odb
  $feed disconnect
  $feed connect $last
} else {
  set last [$out getNet]
  $out disconnect
  $out connect $first
  write_db $output/chain_empty.odb
  $out disconnect
  $out connect $last
}

# chain 7 with one flop whose scan enable is held low, so it captures its data input
set flop [lindex [chain 7] 199]
reconnect $flop SE $low
write_db $output/enable_low.odb
