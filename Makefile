SHELL := /bin/bash
include flow/settings.mk
# A speed grade's own settings, after the release's (make GRADE=g900 ...; g900/g900.mk).
ifneq ($(GRADE),)
include $(GRADE)/settings.mk
endif
export

LOGS := $(BUILD)/logs
FLOW_SDC := $(SDC_FUNC) $(SDC_COMMON)
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

synth_settings := DESIGN RTL_FILES SYNTH_PERIOD_PS MAIN_VT MACRO_CELLS FLOP_CELLS DONT_USE TIE_HI TIE_LO ABC_DRIVER ABC_LOAD_FF ABC_SCRIPT
library_settings := PLATFORM_DIR MAIN_VT EXTRA_VT MACRO_CELLS THREADS
floorplan_settings := CORE_UTILIZATION DIE_HEIGHT DIE_ASPECT CORE_MARGIN PORT_STRIP MACRO_CHANNEL MACRO_HALO TAP_DISTANCE \
  PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL RING_PIN_SPAN CLOCK_PIN_INSET SIGNAL_LAYER_MIN SIGNAL_LAYER_MAX \
  SCAN_CHAINS RING_SCAN_CHAIN
pdn_settings := RAIL_WIDTH STRAP_M5 STRAP_M6 STRAP_M7 STRAP_MACRO_M5 MESH_WIDTH MESH_PITCH MESH_OFFSET \
  CUT_PITCH_M6_M7 CUT_PITCH_M7_M8 CUT_PITCH_M8_M9
place_settings := PLACE_DENSITY TIMING_DRIVEN SIGNAL_LAYER_MIN SIGNAL_LAYER_MAX
scan_settings := SCAN_CHAINS RING_SCAN_CHAIN
repair_settings := SETUP_MARGIN_PS MAX_UTILIZATION REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN SIGNAL_LAYER_MIN SIGNAL_LAYER_MAX

# A stage runs when the digest of its input files and settings differs from the one
# stored beside its output by its last good run.
define stage
@mkdir -p $(LOGS) $(BUILD)/reports
@digest=$$( { sha256sum $(2); printf '%s\n' $(foreach name,$(3),'$(name)=$($(name))'); } | sha256sum | cut -c1-64 ); \
if [ -e $@ ] && [ "$$digest" = "$$(cat $(BUILD)/$(1).sha256 2>/dev/null)" ]; then \
  echo "$(1): unchanged"; \
else \
  rm -f $(BUILD)/$(1).sha256; start=$$(date +%s); echo "$(1): running, log in $(LOGS)/$(1).log"; \
  if $(4) > $(LOGS)/$(1).log 2>&1; then \
    echo "$$digest" > $(BUILD)/$(1).sha256; echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
  else \
    tail -n 30 $(LOGS)/$(1).log; echo "$(1): failed after $$(( $$(date +%s) - start )) s"; rm -f $@; exit 1; \
  fi; \
fi
endef

.PHONY: ci signoff synth floorplan place report picture sources ci-flow check-floorplan check-floorplan-bad check-flow route-retry-bad model clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/4_3_dplace.odb

$(BUILD)/1_synth.v: FORCE
	$(call stage,1_synth,$(RTL_FILES) flow/1_synth.tcl,$(synth_settings),yosys -c flow/1_synth.tcl)

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v FORCE
	$(call stage,2_floorplan,$< flow/load.tcl flow/2_floorplan.tcl flow/pins.tcl,$(library_settings) $(floorplan_settings),$(OPENROAD) flow/2_floorplan.tcl)

$(BUILD)/2_1_scan_swap.odb: $(BUILD)/2_floorplan.odb FORCE
	$(call stage,2_1_scan_swap,$< flow/load.tcl flow/2_1_scan_swap.tcl,$(library_settings),$(OPENROAD) flow/2_1_scan_swap.tcl)

$(BUILD)/3_pdn.odb: $(BUILD)/2_1_scan_swap.odb FORCE
	$(call stage,3_pdn,$< flow/load.tcl flow/3_pdn.tcl,$(library_settings) $(pdn_settings),$(OPENROAD) flow/3_pdn.tcl)

$(BUILD)/4_gplace.odb: $(BUILD)/3_pdn.odb FORCE
	$(call stage,4_gplace,$< flow/load.tcl flow/4_gplace.tcl flow/pins.tcl $(FLOW_SDC),$(library_settings) $(place_settings),$(OPENROAD) flow/4_gplace.tcl)

$(BUILD)/4_1_scan_stitch.odb: $(BUILD)/4_gplace.odb FORCE
	$(call stage,4_1_scan_stitch,$< flow/load.tcl flow/scan.tcl flow/4_1_scan_stitch.tcl,$(library_settings) $(scan_settings),$(OPENROAD) flow/4_1_scan_stitch.tcl)

$(BUILD)/4_2_repair.odb: $(BUILD)/4_1_scan_stitch.odb FORCE
	$(call stage,4_2_repair,$< flow/load.tcl flow/4_2_repair.tcl $(FLOW_SDC),$(library_settings) $(repair_settings),$(OPENROAD) flow/4_2_repair.tcl)

$(BUILD)/4_3_dplace.odb: $(BUILD)/4_2_repair.odb FORCE
	$(call stage,4_3_dplace,$< flow/load.tcl flow/4_3_dplace.tcl $(FLOW_SDC),$(library_settings) $(repair_settings),$(OPENROAD) flow/4_3_dplace.tcl)

# the pads of the static drop analysis, generated into signoff/hje.sources.toml from the grid
sources: $(BUILD)/3_pdn.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/power_sources.tcl > $(LOGS)/power_sources.log 2>&1 || { tail -n 20 $(LOGS)/power_sources.log; exit 1; }
	@grep -E '^(VDD|VSS):' $(LOGS)/power_sources.log

report: $(BUILD)/4_3_dplace.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/report.log | grep -v '^\[INFO'

picture: $(BUILD)/4_3_dplace.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -threads $(THREADS) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -n 20 $(LOGS)/picture.log; exit 1; }
	@size=$$(stat -c %s $(BUILD)/hje_placed.png); echo "$(BUILD)/hje_placed.png: $$size bytes"; test $$size -lt 204800

CHECKED_DB := $(BUILD)/4_3_dplace.odb
BAD_DB := $(BUILD)/bad/4_3_dplace.odb

check-flow: $(CHECKED_DB)
	@status=0; for mode in func shift; do \
	  CHECK_DB=$(CHECKED_DB) CHECK_MODE=$$mode $(OPENROAD) flow/check_flow.tcl > $(LOGS)/check_flow_$$mode.log 2>&1 || status=1; \
	  grep -A10 -E '^(FAIL|ok)' $(LOGS)/check_flow_$$mode.log | grep -E '^(FAIL|ok|  )'; \
	done; exit $$status

check-floorplan: $(CHECKED_DB)
	@CHECK_DB=$(CHECKED_DB) CHECK_SETTINGS=flow/settings.mk $(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; grep -A10 -E '^(FAIL|ok)' $(LOGS)/check_floorplan.log | grep -E '^(FAIL|ok|  )'; exit $$status

# Both checks run on a spoiled copy of the database, with spoiled settings and constraints,
# and each listed check must report the fault.
FLOORPLAN_FAULTS := utilization 'die aspect' 'north row' 'orientation MX' 'channels and halos' 'pin sides' \
  'signal layers' '16 chains' 'one clock'
FLOW_FAULTS := sdc-unmatched check-setup 'unconstrained endpoints' 'macro placement' check_placement 'supply pins'

check-floorplan-bad: $(CHECKED_DB)
	@mkdir -p $(LOGS)
	@$(OPENROAD) tests/cases/bad_layout.tcl > $(LOGS)/bad_layout.log 2>&1 || { tail -n 20 $(LOGS)/bad_layout.log; exit 1; }
	@! CHECK_DB=$(BAD_DB) CHECK_SETTINGS=tests/cases/bad_settings.mk $(OPENROAD) flow/check_floorplan.tcl \
	  > $(LOGS)/check_floorplan_bad.log 2>&1 || { echo "check_floorplan passed a bad floorplan"; exit 1; }
	@! CHECK_DB=$(BAD_DB) CHECK_MODE=func CHECK_SDC=tests/cases/bad_func.sdc $(OPENROAD) flow/check_flow.tcl \
	  > $(LOGS)/check_flow_bad.log 2>&1 || { echo "check_flow passed a bad database"; exit 1; }
	@for fault in $(FLOORPLAN_FAULTS); do \
	  grep -q "^FAIL.*$$fault" $(LOGS)/check_floorplan_bad.log || { echo "check_floorplan missed: $$fault"; exit 1; }; \
	done
	@for fault in $(FLOW_FAULTS); do \
	  grep -q "^FAIL.*$$fault" $(LOGS)/check_flow_bad.log || { echo "check_flow missed: $$fault"; exit 1; }; \
	done
	@grep -h '^FAIL' $(LOGS)/check_floorplan_bad.log $(LOGS)/check_flow_bad.log
	@echo "every fault of the bad case was reported, as expected"

# The ECO stages' route retry (flow/route_retry.tcl) with a stand-in router that stops at
# DRT-1231: it must stop when the retries run out or the pin is unknown, and pass after one.
route-retry-bad: $(CHECKED_DB)
	@mkdir -p $(LOGS)
	@for case in stuck once ghost; do \
	  RETRY_DB=$(CHECKED_DB) RETRY_CASE=$$case $(OPENROAD) tests/cases/route_retry_bad.tcl > $(LOGS)/route_retry_$$case.log 2>&1; \
	  echo "$$case: exit $$?"; grep -E '^(ERROR|route retry|routed|FAIL)' $(LOGS)/route_retry_$$case.log; \
	done > $(LOGS)/route_retry.log
	@cat $(LOGS)/route_retry.log
	@grep -q '^stuck: exit 1' $(LOGS)/route_retry.log && grep -q '^ERROR detailed_route stopped with DRT-1231 after 2 retries' $(LOGS)/route_retry.log \
	  && grep -q '^once: exit 0' $(LOGS)/route_retry.log && grep -q '^routed after 1 retries' $(LOGS)/route_retry.log \
	  && grep -q '^ghost: exit 1' $(LOGS)/route_retry.log && grep -q '^ERROR pin no_such_instance/SE of DRT-1231 not found' $(LOGS)/route_retry.log \
	  || { echo "the route retry did not stop or pass as expected"; exit 1; }
	@echo "the route retry stopped and passed as expected"

ci-flow: check-flow check-floorplan check-floorplan-bad route-retry-bad

include flow/backend.mk
ifeq ($(GRADE),)
include eco/eco.mk
endif
include g900/g900.mk

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)

# the test command of the repository
ci:
	bash scripts/ci.sh

# Both releases and the 900 MHz grade to GDS, the grade beside release 1.0 since none of its
# stages reads the release's, then the sign-off command and the own checks of all three.
signoff:
	@mkdir -p build/signoff-run
	@$(MAKE) --no-print-directory g900-gds > build/signoff-run/g900-gds.log 2>&1 & grade=$$!; \
	  $(MAKE) --no-print-directory gds; status=$$?; wait $$grade; exit $$status
	bash scripts/signoff.sh
