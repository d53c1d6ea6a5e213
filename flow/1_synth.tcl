yosys -import

set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN)

# abc reads no compressed liberty, so the cells are unpacked into the build folder
file mkdir $build/lib
set logic_libs {}
foreach group {AO INVBUF OA SIMPLE} {
  set packed [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_$::env(MAIN_VT)VT_SS_nldm_2*.lib.gz] 0]
  set unpacked $build/lib/[file rootname [file tail $packed]]
  exec gzip -dc $packed > $unpacked
  lappend logic_libs $unpacked
}
set flop_lib [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_$::env(MAIN_VT)VT_SS_nldm_2*.lib] 0]

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# cells and macros as black boxes
foreach lib [concat $logic_libs $flop_lib] {
  read_liberty -lib -overwrite $lib
}
set blackboxes {}
foreach macro $::env(MACRO_CELLS) {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
  lappend blackboxes --blackboxed-module $macro
}

read_slang -D SYNTHESIS --top $top --compat=vcs --ignore-assertions {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

synth -top $top -flatten -noabc
opt -purge

# flops keep the names of their registers
splitnets
yosys rename -wire t:*DFF*

# flops map to DFFHQNx1 only, and to DFFASRHQNx1 where the rtl has an asynchronous reset
set flop_dont_use {}
foreach cell [split [exec sed -n {s/^ *cell *( *\([A-Za-z0-9_]*\) *).*/\1/p} $flop_lib]] {
  if {[string match *DFF* $cell] && $cell ni $::env(FLOP_CELLS)} {
    lappend flop_dont_use -dont_use $cell
  }
}
dfflibmap -liberty $flop_lib {*}$flop_dont_use
opt

setundef -zero

set constr $build/abc.constr
set out [open $constr w]
puts $out "set_driving_cell $::env(ABC_DRIVER)"
puts $out "set_load $::env(ABC_LOAD_FF)"
close $out

set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use -constr $constr -D $::env(SYNTH_PERIOD_PS) \
  -script $::env(ABC_SCRIPT)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf BUFx2_ASAP7_75t_$::env(MAIN_VT) A Y
opt_clean -purge

tee -o $build/reports/synth_check.txt check -mapped
tee -o $build/reports/synth_stat.txt stat -liberty $flop_lib {*}[concat {*}[lmap lib $logic_libs {list -liberty $lib}]]
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
