# Detailed routing of an ECO on a routed database. The router can stop with DRT-1231 (a pin
# without an access point) on a net that the ECO did not touch: run 16's metal ECO stage
# stopped so at walk.g_context[8].walker.payload_gate.icg_split4/SE. The nets of the pins that
# the router names lose their wires and the route runs again, up to ROUTE_RETRIES times. Each
# retry is printed; any other error, a DRT-1231 whose pin is not found, or one more DRT-1231
# after the last retry stops the stage.
#
# release_pin, if given, is called with each such instance, so that a stage can take back
# what it added around it (the metal ECO stage's V1 keep-out).
proc route_with_retry {retries release_pin args} {
  set block [ord::get_db_block]
  for {set round 0} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return $round
    }
    if {$message ne "DRT-1231"} {
      puts "ERROR detailed_route stopped: $message"
      exit 1
    }
    if {$round >= $retries} {
      puts "ERROR detailed_route stopped with DRT-1231 after $retries retries"
      exit 1
    }
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      puts "ERROR DRT-1231 without a pin name in the router's messages"
      exit 1
    }
    set nets {}
    foreach {- name} $pins {
      # the router prints the database's name, whose brackets keep their backslashes
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$slash < 0 || $inst eq "NULL"} {
        puts "ERROR pin $name of DRT-1231 not found"
        exit 1
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} {
        puts "ERROR pin $name of DRT-1231 not found"
        exit 1
      }
      if {$release_pin ne ""} {
        $release_pin $inst
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        puts "ERROR pin $name of DRT-1231 has no signal net"
        exit 1
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend nets [$net getName]
    }
    puts "route retry [expr {$round + 1}]: DRT-1231 at [llength $nets] pins, wires of [lsort -unique $nets] destroyed, routed again"
  }
}
