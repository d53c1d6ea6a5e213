# The 900 MHz grade (Jigsaw-HJE implementation plan, section 900 MHz grade): read by the
# Makefile after flow/settings.mk when GRADE=g900, so that the release's stage rules and
# scripts build the grade in its own folder. Only what differs from the release is set here.
G900_BUILD ?= build/hje_900
BUILD := $(G900_BUILD)
G900_SRC := $(BUILD)/src
RTL_FILES := $(G900_SRC)/rtl/hje_pkg.sv $(filter-out $(G900_SRC)/rtl/hje_pkg.sv,$(sort $(wildcard $(G900_SRC)/rtl/*.sv)))

# core_clk at 1.111 ns
SYNTH_PERIOD_PS := 1111
SDC_FUNC := constraints/hje_900_func.sdc
SDC_SHIFT := constraints/hje_900_shift.sdc
SDC_COMMON := constraints/hje_900_common.sdc

# Delay-oriented mapping: SOP balancing and mapping rounds, as the flow scripts' speed script
# does. The release's script left ripple chains of AND3 cells in the arbiters' priority logic.
ABC_SCRIPT := +&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c

# global route
GROUTE_SCRIPTS := flow/6_1_groute.tcl g900/6_1_groute.tcl

# metal ECO on the routed database, with a retry on routing violations
METAL_SCRIPT := g900/6_2_metal.tcl
