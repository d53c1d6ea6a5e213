set stage_input $::env(BUILD)/2_1_scan_swap.odb
source flow/load.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and sparse M5 and M6 straps
# M7 has a strap of each net every 7.2 um, so that no macro is more than a few microns of M6
# from one: the free-list macros draw the densest current.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
lassign $::env(STRAP_M5) width pitch
add_pdn_stripe -grid core -layer M5 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch -offset 1.2
lassign $::env(STRAP_M6) width pitch
add_pdn_stripe -grid core -layer M6 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch -offset 1.2
lassign $::env(STRAP_M7) width pitch
add_pdn_stripe -grid core -layer M7 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch -offset 2.4

# dense M8 and M9 mesh under the pads
# With one strap of each net every 60 um (run 11) the mesh alone spread the pad current at
# 15 ohm a square and the drop reached 12%. Straps every MESH_PITCH put two of each net under
# every pad.
set width $::env(MESH_WIDTH)
set pitch $::env(MESH_PITCH)
add_pdn_stripe -grid core -layer M8 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch -offset $::env(MESH_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch -offset $::env(MESH_OFFSET)

# Default via arrays above M6 break the cut spacing rules, so those cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(CUT_PITCH_M6_M7)
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $::env(CUT_PITCH_M7_M8)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(CUT_PITCH_M8_M9)

# The core straps can miss a narrow macro, so each macro gets M5 straps of its own across its M4 pins.
define_pdn_grid -name macros -macro -cells $::env(MACRO_CELLS) -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
lassign $::env(STRAP_MACRO_M5) width pitch
add_pdn_stripe -grid macros -layer M5 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $::env(BUILD)/3_pdn.odb
