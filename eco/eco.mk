# Release 1.1: functional ECO on release 1.0's routed database
ECO_BUILD := build/hje_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_LOGS := $(ECO_BUILD)/logs
# eco/tb_init.patch applies on top of eco/tb.patch, so it is left out with it
ECO_PATCHES := $(filter-out $(if $(wildcard eco/tb.patch),,eco/tb.patch eco/tb_init.patch),eco/rtl.patch eco/tb.patch eco/tb_init.patch)
ECO_RTL_FILES = $(ECO_SRC)/rtl/hje_pkg.sv $(filter-out $(ECO_SRC)/rtl/hje_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

# the same digest rule as the release stages, kept in the ECO's build folder
define eco_stage
@mkdir -p $(ECO_LOGS) $(ECO_BUILD)/reports
@digest=$$( { sha256sum $(2); printf '%s\n' $(foreach name,$(3),'$(name)=$($(name))'); } | sha256sum | cut -c1-64 ); \
if [ -e $@ ] && [ "$$digest" = "$$(cat $(ECO_BUILD)/$(1).sha256 2>/dev/null)" ]; then \
  echo "$(1): unchanged"; \
else \
  rm -f $(ECO_BUILD)/$(1).sha256; start=$$(date +%s); echo "$(1): running, log in $(ECO_LOGS)/$(1).log"; \
  if $(4) > $(ECO_LOGS)/$(1).log 2>&1; then \
    echo "$$digest" > $(ECO_BUILD)/$(1).sha256; echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
  else \
    tail -n 30 $(ECO_LOGS)/$(1).log; echo "$(1): failed after $$(( $$(date +%s) - start )) s"; rm -f $@; exit 1; \
  fi; \
fi
endef

.PHONY: eco-source eco-synth

# patched copies of the release's rtl and testbench
eco-source:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new && cp -r rtl tb $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).new < $$patch || exit 1; done
	@find $(ECO_SRC).new -name '*.orig' -delete
	@if [ -d $(ECO_SRC) ] && diff -r -q $(ECO_SRC) $(ECO_SRC).new > /dev/null; then rm -rf $(ECO_SRC).new; \
	  else rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC) && echo "eco-source: patched copies in $(ECO_SRC)"; fi

eco-synth: eco-source
	$(MAKE) --no-print-directory $(ECO_BUILD)/1_synth.v

ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_BUILD)/1_synth.v: FORCE
	$(call eco_stage,eco_1_synth,$(ECO_RTL_FILES) flow/1_synth.tcl,$(filter-out RTL_FILES,$(synth_settings)) ECO_RTL_FILES,BUILD=$(ECO_BUILD) RTL_FILES='$(ECO_RTL_FILES)' yosys -c flow/1_synth.tcl)
endif

.PHONY: eco-patch
eco-patch: $(ECO_BUILD)/eco_2_patch.odb

ECO_LIBERTY = $(wildcard $(ECO_BUILD)/lib/*.lib) $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(MAIN_VT)VT_SS_nldm_2*.lib) \
  $(foreach macro,$(MACRO_CELLS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# registers of release 1.0 whose next state the patch changes: the read data and the error
# flag of a register access, whose decode gains address 0x15 and whose ID bits change, and
# the initialization's phase, whose drain now also waits for an empty egress
ECO_CHANGED := acc_rdata* acc_error* init.phase*

ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_BUILD)/cones.tcl: $(ECO_BUILD)/1_synth.v $(BUILD)/1_synth.v FORCE
	$(call eco_stage,eco_cones,$(ECO_BUILD)/1_synth.v $(BUILD)/1_synth.v eco/cones.py,ECO_CHANGED MACRO_CELLS,\
	  python3 eco/cones.py --netlist $(ECO_BUILD)/1_synth.v --release $(BUILD)/1_synth.v --liberty $(ECO_LIBERTY) \
	  --macros $(MACRO_CELLS) --changed $(foreach pattern,$(ECO_CHANGED),'$(pattern)') --out $@)
endif

ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_BUILD)/eco_2_patch.odb: $(BUILD)/6_final.odb $(ECO_BUILD)/cones.tcl FORCE
	$(call eco_stage,eco_2_patch,$(BUILD)/6_final.odb $(ECO_BUILD)/cones.tcl flow/load_corners.tcl eco/2_patch.tcl,$(library_settings) CLOCK_GATE_CELL GATE_CLUSTER_SINKS GATE_CLUSTER_SPAN,\
	  ECO_START=$(BUILD)/6_final.odb ECO_BUILD=$(ECO_BUILD) BUILD=$(ECO_BUILD) $(OPENROAD) eco/2_patch.tcl)
endif

# repair rounds of the ECO's route stage, each legalised and routed again
ECO_ROUNDS := 3
eco_route_settings := ECO_ROUNDS ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_HOLD_SWAP_GUARD_PS ECO_SWAP_PASSES \
  METAL_ECO_KEEPOUT ROUTE_THREADS ROUTE_END_ITER ROUTE_RETRIES CLOCK_LAYER_MIN CLOCK_WIRE_LAYER SIGNAL_LAYER_MIN SIGNAL_LAYER_MAX \
  HOLD_BUFFER_PERCENT MAX_UTILIZATION REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN DONT_USE FILL_CELLS

.PHONY: eco-route
eco-route: $(ECO_BUILD)/6_3_swap.odb

# The route stage writes its routed, filled database under the name that the final stage reads.
ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_BUILD)/6_3_swap.odb: $(ECO_BUILD)/eco_2_patch.odb FORCE
	$(call eco_stage,eco_3_route,$< $(ECO_BUILD)/cones.tcl flow/load_corners.tcl flow/extract.tcl flow/route_retry.tcl \
	  eco/keepout.tcl eco/3_route.tcl $(FLOW_SDC),$(library_settings) $(eco_route_settings),\
	  ECO_BUILD=$(ECO_BUILD) BUILD=$(ECO_BUILD) THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit eco/3_route.tcl)
endif

# final database, GDS and views of the ECO, by the release's own final stage and scripts
ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_3_swap.odb FORCE
	$(call eco_stage,eco_6_final,$< flow/load_corners.tcl flow/7_final.tcl $(FLOW_SDC),$(library_settings) $(final_settings),\
	  BUILD=$(ECO_BUILD) $(OPENROAD) flow/7_final.tcl)
endif

ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb FORCE
	$(call eco_stage,eco_6_final_gds,$< flow/gds.py,PLATFORM_DIR MAIN_VT EXTRA_VT MACRO_CELLS DESIGN,\
	  klayout -zz -rd build=$(ECO_BUILD) -rd platform=$(PLATFORM_DIR) -rd design=$(DESIGN) -rd vts='$(MAIN_VT) $(EXTRA_VT)' -rd macros='$(MACRO_CELLS)' -r flow/gds.py)
endif

.PHONY: eco eco-views eco-views-publish eco-views-check eco-views-check-bad eco-clock-check eco-own-checks
eco: eco-source
	$(MAKE) --no-print-directory $(ECO_BUILD)/6_final.gds

# Shift mode holds the scan enable at the scan flops, so that the clock gates pass the clock.
ECO_SDC_SHIFT := constraints/hje_eco_shift.sdc

# The release's targets run on the ECO's folder; none of them names a stage as a prerequisite
# once the final database is given as made. The ECO's own stage rules stand aside there, since
# their targets then share names with the release's.
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_BUILD)/6_final.odb BUILD=$(ECO_BUILD) SDC_SHIFT=$(ECO_SDC_SHIFT)

eco-views:
	$(ECO_MAKE) views

eco-views-publish:
	$(ECO_MAKE) views-publish VIEWS_COMMITTED=views/eco

eco-views-check:
	$(ECO_MAKE) views-check CHECKED_VIEWS=views/eco

eco-views-check-bad:
	$(ECO_MAKE) views-check-bad

eco-clock-check:
	$(ECO_MAKE) clock-check

eco-own-checks:
	$(MAKE) -C tests all DB=$(ECO_BUILD)/6_final.odb OUT=build/tests-eco DESIGN_JSON=eco/design.json

# The cone copy must stop on a register pattern that matches nothing and on a release register
# that the patched netlist lacks.
.PHONY: eco-cones-bad
eco-cones-bad: eco-synth $(BUILD)/1_synth.v
	@mkdir -p $(ECO_BUILD)/bad
	@sed 's/\\acc_done\$$_SDFF_PN0_ /\\acc_done_extra$$_SDFF_PN0_ /' $(BUILD)/1_synth.v > $(ECO_BUILD)/bad/release_renamed.v
	@grep -q 'acc_done_extra' $(ECO_BUILD)/bad/release_renamed.v || { echo "FAIL the bad release netlist was not written"; exit 1; }
	@for case in pattern missing; do \
	  release=$(BUILD)/1_synth.v; changed="'acc_rdata*' 'acc_error*'"; \
	  [ $$case = pattern ] && changed="'no_such_register*'"; \
	  [ $$case = missing ] && release=$(ECO_BUILD)/bad/release_renamed.v; \
	  eval python3 eco/cones.py --netlist $(ECO_BUILD)/1_synth.v --release $$release --liberty $(ECO_LIBERTY) \
	    --macros $(MACRO_CELLS) --changed $$changed --out $(ECO_BUILD)/bad/cones_$$case.tcl > $(ECO_BUILD)/bad/cones_$$case.log 2>&1; \
	  echo "$$case: exit $$?"; grep '^ERROR' $(ECO_BUILD)/bad/cones_$$case.log; \
	done > $(ECO_BUILD)/bad/cones.log
	@cat $(ECO_BUILD)/bad/cones.log
	@grep -q '^pattern: exit 1' $(ECO_BUILD)/bad/cones.log && grep -q '^ERROR no release register matches no_such_register\*' $(ECO_BUILD)/bad/cones.log \
	  && grep -q '^missing: exit 1' $(ECO_BUILD)/bad/cones.log && grep -q '^ERROR register acc_done_extra$$_SDFF_PN0_ of release 1.0 is missing' $(ECO_BUILD)/bad/cones.log \
	  || { echo "the cone copy did not stop as expected"; exit 1; }
	@echo "the cone copy stopped on both bad inputs, as expected"

# The [frozen] table of the ECO's configuration, written from the patch stage's reports and
# committed with the configuration.
.PHONY: eco-frozen
eco-frozen: $(ECO_BUILD)/eco_2_patch.odb
	python3 eco/frozen.py --removed $(ECO_BUILD)/reports/eco_removed.txt --cones $(ECO_BUILD)/cones.tcl \
	  --start $(BUILD)/6_final.odb --out signoff/hje_eco.frozen.toml

# the ECO's cells on the final placement, for the run record
.PHONY: eco-picture
eco-picture:
	@mkdir -p $(ECO_LOGS)
	BUILD=$(ECO_BUILD) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -threads $(THREADS) eco/picture.tcl \
	  > $(ECO_LOGS)/picture.log 2>&1 || { tail -n 20 $(ECO_LOGS)/picture.log; exit 1; }
	@ls -l $(ECO_BUILD)/hje_eco.png
