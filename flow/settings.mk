DESIGN := hje
BUILD := build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS := 4

# synthesis
RTL_FILES ?= rtl/hje_pkg.sv $(filter-out rtl/hje_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_PERIOD_PS := 1250
MAIN_VT := L
EXTRA_VT := SL
MACRO_CELLS := fakeram_256x128 fakeram7_256x32 fakeregfile_128x64
FLOP_CELLS := DFFHQNx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TIE_HI := TIEHIx1_ASAP7_75t_L H
TIE_LO := TIELOx1_ASAP7_75t_L L
ABC_DRIVER := BUFx2_ASAP7_75t_L
ABC_LOAD_FF := 3.898
ABC_SCRIPT := +strash;dch;map {D};topo;stime -c;buffer -c;upsize {D};dnsize {D}

# constraints of the two modes, and the part that both source
SDC_FUNC := constraints/hje_func.sdc
SDC_SHIFT := constraints/hje_shift.sdc
SDC_COMMON := constraints/hje_common.sdc

# floorplan
CORE_UTILIZATION := 52
# Outline fixed at RTL freeze (commit 90344f0): 52% of the core at the floorplan gave a die
# 143.37 um tall and 286.74 um wide. Empty derives it from CORE_UTILIZATION again.
DIE_HEIGHT := 143.37
DIE_ASPECT := 2
CORE_MARGIN := 2.16
PORT_STRIP := 8
MACRO_CHANNEL := 7
MACRO_HALO := 2
TAP_DISTANCE := 25
PIN_LAYER_HORIZONTAL := M4
PIN_LAYER_VERTICAL := M5
RING_PIN_SPAN := 60
CLOCK_PIN_INSET := 6
SIGNAL_LAYER_MIN := M2
SIGNAL_LAYER_MAX := M7

# scan
SCAN_CHAINS := 16
RING_SCAN_CHAIN := 15

# power grid
RAIL_WIDTH := 0.018
STRAP_M5 := 0.12 10.8
STRAP_M6 := 0.288 10.8
STRAP_M7 := 0.544 7.2
STRAP_MACRO_M5 := 0.12 2.16
MESH_WIDTH := 2.0
MESH_PITCH := 8
MESH_OFFSET := 1
CUT_PITCH_M6_M7 := 0.078
CUT_PITCH_M7_M8 := 0.078
CUT_PITCH_M8_M9 := 0.114

# pads of the drop analysis, VDD's first at PAD_X and PAD_Y, VSS's half a pitch on
PAD_PITCH := 60
PAD_SIZE := 16
PAD_X := 8.37
PAD_Y := 11.7

# placement
PLACE_DENSITY := 0.62
TIMING_DRIVEN := 1

# repair
SETUP_MARGIN_PS := 50
MAX_UTILIZATION := 80
# Margins of repair_design below the Liberty slew and capacitance limits, in percent. Near the
# slew limit, one pin in ten read a quarter more slew extracted than estimated at global route
# on run 14, and one net in ten a fifth more capacitance.
REPAIR_SLEW_MARGIN := 20
REPAIR_CAP_MARGIN := 20
