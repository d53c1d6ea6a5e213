set platform $::env(PLATFORM_DIR)
set corner $::env(VIEWS_CORNER)
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# The session holds this corner alone, because with several corners loaded every model
# takes the slow corner's clock to output.
set process [string toupper $corner]
foreach vt [list $::env(MAIN_VT) $::env(EXTRA_VT)] {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_2*.lib*] 0]
  }
}

# the macros' typical view, at every corner
foreach macro $::env(MACRO_CELLS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
