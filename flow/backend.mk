# clock tree
CLOCK_LAYER_MIN := M6
CLOCK_WIRE_LAYER := M6
CLOCK_TRUNK_BUFFER := BUFx12f_ASAP7_75t_SL
CLOCK_TRUNK_SPAN := 80
# Run 13a took the trunk at 0.16 um with leaves rounded to the nearest stage, run 13b the
# minimum width with leaves never past the latest: 331.0 to 365.7 ps of insertion at SS against
# 316.3 to 354.2 ps, and 22 against 15 pins over the slew limit (runs/r07_enable_tree.rst).
CLOCK_TRUNK_WIDTH := 0
CLOCK_TRUNK_SPACING := 0.064
CLOCK_SPINE_GAP := 6
CLOCK_TAPS := 8
CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_SL
CTS_BUFFERS := BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_CLUSTER_SIZE := 30
CTS_CLUSTER_DIAMETER := 45
CTS_GATE_CLUSTER_SIZE := 6
CTS_GATE_CLUSTER_DIAMETER := 40
# The gates are built in the SLVT flavour that sign-off sees, so that the balance below the
# taps is judged with their final delay (27.8 ps LVT at SS on run 14's clock-tree database,
# 21.2 ps SLVT on its final one).
CLOCK_GATE_CELL := ICGx8DC_ASAP7_75t_SL
GATE_CLUSTER_SINKS := 16
GATE_CLUSTER_SPAN := 24
CLOCK_BALANCE_BUFFER := BUFx12f_ASAP7_75t_SL
CLOCK_BALANCE_STEP_PS := 20
CLOCK_BALANCE_PASSES := 3
CLOCK_BALANCE_ROUNDING := 0
MACRO_CLOCK_BUFFER := BUFx12_ASAP7_75t_SL
MACRO_CLOCK_LEAD_PS := 50
MACRO_CLOCK_STAGE_PS := 30
MACRO_CLOCK_TOLERANCE_PS := 8
# A macro's feed net may run one trunk span. Unbounded, the feed of head.g_bank[0] ran 176 um
# and reached 172 ps of slew at TT on global-route parasitics.
MACRO_CLOCK_FEED_SPAN := 80
HOLD_MARGIN_PS := 10

# test enable trees
ENABLE_LEAF_LOADS := 24
ENABLE_LEAF_SPAN := 30
ENABLE_LEAF_BUFFER := BUFx6f_ASAP7_75t_L
ENABLE_FANOUT := 8
ENABLE_BUFFER := BUFx12f_ASAP7_75t_L
HOLD_BUFFER_PERCENT := 40

# routing
ROUTE_THREADS := 7
ROUTE_END_ITER := 30
# retries of an ECO's detailed route that stops at a pin without access point (flow/route_retry.tcl)
ROUTE_RETRIES := 2

# ECO on the routed database: repaired up to these margins on extracted parasitics
ECO_SETUP_MARGIN_PS := 5
ECO_HOLD_MARGIN_PS := 12
ECO_HOLD_SWAP_GUARD_PS := 30
ECO_SWAP_PASSES := 6
# metal ECO on the routed database (flow/6_2_metal.tcl)
METAL_ECO_SLEW_MARGIN := 20
METAL_ECO_KEEPOUT := ICG*
# clock gates swapped to this threshold voltage on the routed database (flow/6_3_swap.tcl)
CLOCK_GATE_VT := SL
ROUTE_ADJUSTMENT := M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
# the global route stage's scripts, the last one run (a grade may add its own)
GROUTE_SCRIPTS ?= flow/6_1_groute.tcl
# the metal ECO stage's script (a grade may have its own)
METAL_SCRIPT ?= flow/6_2_metal.tcl
ROUTE_PLACE_DISPLACEMENT := 100 100
# Fill of both flavours: the filler placer takes the implant of the neighbouring cells.
FILL_CELLS := $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# clock check
CLOCK_MAX_INSERTION_PS := 350
CLOCK_MAX_SKEW_PS := 80
CLOCK_BAD_SKEW_PS := 5

# The stage stitches the scan chains again in clock tree order, so it takes the chain settings.
cts_settings := SCAN_CHAINS RING_SCAN_CHAIN CLOCK_LAYER_MIN CLOCK_WIRE_LAYER CLOCK_TRUNK_BUFFER CLOCK_TRUNK_SPAN CLOCK_TRUNK_WIDTH CLOCK_TRUNK_SPACING CLOCK_SPINE_GAP CLOCK_TAPS \
  CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_GATE_CLUSTER_SIZE CTS_GATE_CLUSTER_DIAMETER \
  CLOCK_GATE_CELL GATE_CLUSTER_SINKS GATE_CLUSTER_SPAN CLOCK_BALANCE_BUFFER CLOCK_BALANCE_STEP_PS \
  CLOCK_BALANCE_PASSES CLOCK_BALANCE_ROUNDING ENABLE_LEAF_LOADS ENABLE_LEAF_SPAN ENABLE_LEAF_BUFFER ENABLE_FANOUT ENABLE_BUFFER MACRO_CLOCK_BUFFER MACRO_CLOCK_LEAD_PS MACRO_CLOCK_STAGE_PS MACRO_CLOCK_TOLERANCE_PS MACRO_CLOCK_FEED_SPAN HOLD_MARGIN_PS HOLD_BUFFER_PERCENT \
  SETUP_MARGIN_PS MAX_UTILIZATION REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN DONT_USE SIGNAL_LAYER_MIN SIGNAL_LAYER_MAX
route_settings := ROUTE_THREADS ROUTE_END_ITER CLOCK_LAYER_MIN CLOCK_WIRE_LAYER ROUTE_ADJUSTMENT ROUTE_PLACE_DISPLACEMENT SIGNAL_LAYER_MIN SIGNAL_LAYER_MAX \
  SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_BUFFER_PERCENT MAX_UTILIZATION REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN DONT_USE
eco_settings := ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_HOLD_SWAP_GUARD_PS ECO_SWAP_PASSES ROUTE_THREADS ROUTE_END_ITER ROUTE_RETRIES CLOCK_LAYER_MIN CLOCK_WIRE_LAYER \
  SIGNAL_LAYER_MIN SIGNAL_LAYER_MAX HOLD_BUFFER_PERCENT MAX_UTILIZATION REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN DONT_USE FILL_CELLS
final_settings := CLOCK_WIRE_LAYER FILL_CELLS
metal_settings := METAL_ECO_SLEW_MARGIN METAL_ECO_KEEPOUT ROUTE_THREADS ROUTE_END_ITER ROUTE_RETRIES CLOCK_LAYER_MIN CLOCK_WIRE_LAYER \
  SIGNAL_LAYER_MIN SIGNAL_LAYER_MAX DONT_USE FILL_CELLS
swap_settings := ECO_SETUP_MARGIN_PS ECO_HOLD_SWAP_GUARD_PS ECO_SWAP_PASSES CLOCK_GATE_VT

.PHONY: cts groute route eco metal swap final gds clock-check clock-check-bad eco-check-bad picture-route bus-plan scan-report

cts: $(BUILD)/5_cts.odb
groute: $(BUILD)/6_1_groute.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_2_eco.odb
metal: $(BUILD)/6_2_metal.odb
swap: $(BUILD)/6_3_swap.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

$(BUILD)/5_cts.odb: $(BUILD)/4_3_dplace.odb FORCE
	$(call stage,5_cts,$< flow/load_corners.tcl flow/enable_tree.tcl flow/scan.tcl flow/scan_order.tcl flow/5_cts.tcl $(FLOW_SDC),$(library_settings) $(cts_settings),$(OPENROAD) flow/5_cts.tcl)

$(BUILD)/6_1_groute.odb: $(BUILD)/5_cts.odb FORCE
	$(call stage,6_1_groute,$< flow/load_corners.tcl $(GROUTE_SCRIPTS) $(FLOW_SDC),$(library_settings) $(route_settings),$(OPENROAD) $(lastword $(GROUTE_SCRIPTS)))

$(BUILD)/6_route.odb: $(BUILD)/6_1_groute.odb FORCE
	$(call stage,6_route,$< flow/load_corners.tcl flow/6_route.tcl,$(library_settings) $(route_settings) $(final_settings),THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/6_route.tcl)

# The router's report goes in with the database, since the stage counts what it lists.
$(BUILD)/6_2_eco.odb: $(BUILD)/6_route.odb FORCE
	$(call stage,6_2_eco,$< $(BUILD)/reports/route_drc.rpt flow/load_corners.tcl flow/extract.tcl flow/route_retry.tcl flow/6_2_eco.tcl $(FLOW_SDC),$(library_settings) $(eco_settings),THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/6_2_eco.tcl)

$(BUILD)/6_2_metal.odb: $(BUILD)/6_2_eco.odb FORCE
	$(call stage,6_2_metal,$< flow/load_corners.tcl flow/extract.tcl flow/route_retry.tcl $(METAL_SCRIPT) $(FLOW_SDC),$(library_settings) $(metal_settings),THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit $(METAL_SCRIPT))

$(BUILD)/6_3_swap.odb: $(BUILD)/6_2_metal.odb FORCE
	$(call stage,6_3_swap,$< flow/load_corners.tcl flow/extract.tcl flow/6_3_swap.tcl $(FLOW_SDC),$(library_settings) $(swap_settings),$(OPENROAD) flow/6_3_swap.tcl)

$(BUILD)/6_final.odb: $(BUILD)/6_3_swap.odb FORCE
	$(call stage,6_final,$< flow/load_corners.tcl flow/7_final.tcl $(FLOW_SDC),$(library_settings) $(final_settings),$(OPENROAD) flow/7_final.tcl)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb FORCE
	$(call stage,6_final_gds,$< flow/gds.py,PLATFORM_DIR MAIN_VT EXTRA_VT MACRO_CELLS DESIGN,klayout -zz -rd build=$(BUILD) -rd platform=$(PLATFORM_DIR) -rd design=$(DESIGN) -rd vts='$(MAIN_VT) $(EXTRA_VT)' -rd macros='$(MACRO_CELLS)' -r flow/gds.py)

# The check reads the final database with the extracted parasitics of each corner.
CLOCK_CHECK = CLOCK_DB=$(BUILD)/6_final.odb CLOCK_SPEF=$(BUILD)/6_final.spef $(OPENROAD) flow/clock_report.tcl

clock-check: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	@$(CLOCK_CHECK) > $(LOGS)/clock_check.log 2>&1; status=$$?; grep -E '^(core_clk|  macro|FAIL|ok)' $(LOGS)/clock_check.log; exit $$status

# The same check with a skew limit that no real tree meets must fail.
clock-check-bad: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	@! CLOCK_MAX_SKEW_PS=$(CLOCK_BAD_SKEW_PS) $(CLOCK_CHECK) > $(LOGS)/clock_check_bad.log 2>&1 \
	  || { echo "clock_report passed a skew limit of $(CLOCK_BAD_SKEW_PS) ps"; exit 1; }
	@grep -q '^FAIL skew' $(LOGS)/clock_check_bad.log || { echo "clock_report failed for another reason"; tail -n 5 $(LOGS)/clock_check_bad.log; exit 1; }
	@grep '^FAIL' $(LOGS)/clock_check_bad.log
	@echo "the tightened skew limit was reported, as expected"

# The ECO stage on a copy of the route in which no cell or net may change, and without swaps,
# must stop at its repair check ahead of the second route. The route must miss setup.
ECO_BAD := $(BUILD)/bad/eco

eco-check-bad:
	@test -e $(BUILD)/6_route.odb || { echo "$(BUILD)/6_route.odb is missing"; exit 1; }
	@mkdir -p $(ECO_BAD)/logs $(ECO_BAD)/reports
	@ECO_DB=$(BUILD)/6_route.odb ECO_BAD_DB=$(ECO_BAD)/6_route.odb $(OPENROAD) tests/cases/eco_frozen.tcl \
	  > $(ECO_BAD)/logs/eco_frozen.log 2>&1 || { tail -n 20 $(ECO_BAD)/logs/eco_frozen.log; exit 1; }
	@cp $(BUILD)/reports/route_drc.rpt $(ECO_BAD)/reports/
	@! BUILD=$(ECO_BAD) ECO_SWAP_PASSES=0 $(OPENROAD) flow/6_2_eco.tcl > $(ECO_BAD)/logs/6_2_eco.log 2>&1 \
	  || { echo "the ECO stage passed a route that repair cannot change"; exit 1; }
	@grep -q '^ERROR repair_timing changed nothing' $(ECO_BAD)/logs/6_2_eco.log \
	  || { echo "the ECO stage failed for another reason"; tail -n 5 $(ECO_BAD)/logs/6_2_eco.log; exit 1; }
	@grep -E '^(routed|eco repair|ERROR)' $(ECO_BAD)/logs/6_2_eco.log
	@echo "the ECO stage stopped at its repair check, as expected"

picture-route: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -threads $(THREADS) flow/picture_route.tcl > $(LOGS)/picture_route.log 2>&1 || { tail -n 20 $(LOGS)/picture_route.log; exit 1; }
	@ls -l $(BUILD)/hje_routed.png

# Each scan hop of a database from the clock tree on goes to reports/scan_hops.txt, with its
# leaves, clock arrivals at FF and hold buffers. Parasitics are estimated from placement unless
# SCAN_SPEF names an extraction.
SCAN_REPORT_DB ?= $(BUILD)/6_1_groute.odb
SCAN_MODE ?= func
scan-report:
	@mkdir -p $(LOGS) $(BUILD)/reports
	@SCAN_DB=$(SCAN_REPORT_DB) SCAN_HOPS=$(BUILD)/reports/scan_hops.txt $(OPENROAD) flow/scan_report.tcl > $(LOGS)/scan_report.log 2>&1 \
	  || { tail -n 20 $(LOGS)/scan_report.log; exit 1; }
	@grep -v '^\[' $(LOGS)/scan_report.log

# bus plan table, generated into the documents from the routed database, or from another
# run's database and its SPEF (BUS_PLAN_DB, BUS_PLAN_SPEF, and BUS_PLAN_DOC for the table)
BUS_PLAN_DB ?= $(BUILD)/6_final.odb
BUS_PLAN_SPEF ?= $(wildcard $(BUS_PLAN_DB:.odb=.spef))
bus-plan: $(BUS_PLAN_DB)
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/bus_plan.tcl > $(LOGS)/bus_plan.log 2>&1 || { tail -n 20 $(LOGS)/bus_plan.log; exit 1; }

# hand-off views, read from the final database and its siblings
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_SOURCES := $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/6_final.gds $(BUILD)/6_final.v
VIEWS_COMMITTED := views
VIEWS_TOLERANCE_PS := 3

.PHONY: views views-write views-publish views-check views-check-block views-check-bad pin-table

# The views name no stage as a prerequisite, so that making them never remakes the layout,
# and they are written again only when the digest of the final database, the scripts and
# the constraints changes.
VIEW_INPUTS := $(VIEW_SOURCES) flow/views.tcl flow/abstract.tcl flow/load_one_corner.tcl \
  $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON)
views: $(VIEWS_DIR)/hje_ff.lib

$(VIEWS_DIR)/hje_ff.lib: FORCE
	$(call stage,views,$(VIEW_INPUTS),PLATFORM_DIR MAIN_VT EXTRA_VT MACRO_CELLS VIEW_CORNERS,$(MAKE) --no-print-directory views-write)

# Each model is written from constraints without the board's driver and load, because
# write_timing_model counts the driver into every arc and the load twice into every clock
# to output.
views-write:
	@for file in $(VIEW_SOURCES); do test -s $$file || { echo "FAIL $$file is missing, make gds first"; exit 1; }; done
	@mkdir -p $(VIEWS_DIR) $(LOGS)
	cp $(BUILD)/6_final.gds $(VIEWS_DIR)/hje.gds
	cp $(BUILD)/6_final.v $(VIEWS_DIR)/hje.v
	@for corner in $(VIEW_CORNERS); do cp $(BUILD)/6_final.spef $(VIEWS_DIR)/hje_$$corner.spef; done
	@for mode in func shift; do \
	  if [ $$mode = func ]; then sdc=$(SDC_FUNC); else sdc=$(SDC_SHIFT); fi; \
	  { echo "# $$sdc, with any source of $(SDC_COMMON) inlined, written by make views"; \
	    sed -e '\#^source $(SDC_COMMON)$$#{r $(SDC_COMMON)' -e 'd}' $$sdc; } \
	    > $(VIEWS_DIR)/hje_$$mode.sdc; \
	  ! grep -q '^source constraints' $(VIEWS_DIR)/hje_$$mode.sdc || { echo "FAIL hje_$$mode.sdc still sources a file"; exit 1; }; \
	done
	@grep -v -e '^set_driving_cell' -e '^set_load' $(VIEWS_DIR)/hje_func.sdc > $(VIEWS_DIR)/hje_func_model.sdc
	@test $$(( $$(wc -l < $(VIEWS_DIR)/hje_func.sdc) - $$(wc -l < $(VIEWS_DIR)/hje_func_model.sdc) )) -eq 2 \
	  || { echo "FAIL the model constraints did not lose exactly the driver and the load"; exit 1; }
	VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/abstract.tcl > $(LOGS)/views_abstract.log 2>&1 || { tail -n 20 $(LOGS)/views_abstract.log; exit 1; }
	@for corner in $(VIEW_CORNERS); do \
	  echo "views: $$corner model, log in $(LOGS)/views_$$corner.log"; \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$$corner VIEWS_SDC=$(VIEWS_DIR)/hje_func_model.sdc \
	    $(OPENROAD) flow/views.tcl > $(LOGS)/views_$$corner.log 2>&1 || { tail -n 20 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	@ls -l $(VIEWS_DIR)

# the committed copies of the abstract and the models, which sign-off holds to the built ones
views-publish:
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEWS_DIR)/hje.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/hje_$(corner).lib) $(VIEWS_COMMITTED)/

# Each model and the abstract are read around one instance of the block, and the slack of
# every port is held to the block's own at that corner, both under the block's constraints
# without the board's driver.
CHECKED_VIEWS ?= $(VIEWS_DIR)
CHECK_DIR := $(VIEWS_DIR)/check
VIEWS_CHECK = CHECK_SDC=$(CHECK_DIR)/hje_func_check.sdc CHECK_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) $(OPENROAD) flow/views_check.tcl

views-check-block:
	@test -s $(VIEWS_DIR)/hje_func.sdc || { echo "FAIL no views, make views first"; exit 1; }
	@mkdir -p $(CHECK_DIR) $(LOGS)
	@grep -v '^set_driving_cell' $(VIEWS_DIR)/hje_func.sdc > $(CHECK_DIR)/hje_func_check.sdc
	@for corner in $(VIEW_CORNERS); do \
	  VIEWS_CORNER=$$corner CHECK_SIDE=block CHECK_TABLE=$(CHECK_DIR)/block_$$corner.tsv $(VIEWS_CHECK) \
	    > $(LOGS)/views_check_block_$$corner.log 2>&1 || { tail -n 20 $(LOGS)/views_check_block_$$corner.log; exit 1; }; \
	done

# A warning or an error while the views are read fails the check too.
define views_check_model
VIEWS_CORNER=$(1) CHECK_SIDE=model CHECK_TABLE=$(CHECK_DIR)/block_$(1).tsv CHECK_LEF=$(2) CHECK_LIB=$(3) \
  $(VIEWS_CHECK) > $(4) 2>&1; status=$$?; \
grep -E '^(ok|FAIL|corner|  (input|output|not compared))' $(4); \
if grep -E '^\[(WARNING|ERROR)' $(4) | grep -v 'STA-1212'; then echo "FAIL warnings while the views were read"; status=1; fi; \
test $$status -eq 0
endef

views-check: views-check-block
	@status=0; for corner in $(VIEW_CORNERS); do \
	  $(call views_check_model,$$corner,$(CHECKED_VIEWS)/hje.lef,$(CHECKED_VIEWS)/hje_$$corner.lib,$(LOGS)/views_check_$$corner.log) || status=1; \
	done; exit $$status

# Two spoiled fast models must fail the check, against the block's timing that views-check
# wrote: one written from constraints that keep the board's driver, and a copy of the good
# one with both setup values of op_tvalid 5 ps longer.
BAD_VIEWS := $(VIEWS_DIR)/bad

views-check-bad:
	@test -s $(CHECK_DIR)/block_ff.tsv || { echo "FAIL no timing of the block at ff, make views-check first"; exit 1; }
	@mkdir -p $(BAD_VIEWS)/driver $(BAD_VIEWS)/edited
	@grep -v '^set_load' $(VIEWS_DIR)/hje_func.sdc > $(BAD_VIEWS)/hje_func_driver.sdc
	@VIEWS_DIR=$(BAD_VIEWS)/driver VIEWS_CORNER=ff VIEWS_SDC=$(BAD_VIEWS)/hje_func_driver.sdc \
	  $(OPENROAD) flow/views.tcl > $(LOGS)/views_bad_driver.log 2>&1 || { tail -n 20 $(LOGS)/views_bad_driver.log; exit 1; }
	@awk '/pin\("op_tvalid"\)/ { port = 1 } port && /timing_type : setup_rising/ { setup = 1 } \
	  setup && /values\("/ { split($$0, field, "\""); sub(/values\("[^"]*"/, sprintf("values(\"%.5f\"", field[2] + 5)) } \
	  setup && /^      }$$/ { port = 0; setup = 0 } { print }' $(VIEWS_DIR)/hje_ff.lib > $(BAD_VIEWS)/edited/hje_ff.lib
	@test $$(diff $(VIEWS_DIR)/hje_ff.lib $(BAD_VIEWS)/edited/hje_ff.lib | grep -c '^>') -eq 2 \
	  || { echo "FAIL the edited model does not differ in the two setup values of op_tvalid"; exit 1; }
	@for case in driver edited; do \
	  if ( $(call views_check_model,ff,$(VIEWS_DIR)/hje.lef,$(BAD_VIEWS)/$$case/hje_ff.lib,$(LOGS)/views_check_bad_$$case.log) ) > /dev/null; then \
	    echo "FAIL views-check passed the $$case model"; exit 1; fi; \
	  echo "$$case: $$(grep -c '^FAIL' $(LOGS)/views_check_bad_$$case.log) failures, the first:"; \
	  grep -m 2 '^FAIL' $(LOGS)/views_check_bad_$$case.log; \
	done
	@grep -q '^FAIL op_tvalid setup (rise)' $(LOGS)/views_check_bad_edited.log && grep -q '^FAIL op_tvalid setup (fall)' $(LOGS)/views_check_bad_edited.log \
	  || { echo "FAIL the edited arc of op_tvalid was not reported"; exit 1; }
	@test $$(grep -c '^FAIL op_tvalid' $(LOGS)/views_check_bad_edited.log) -eq 2 || { echo "FAIL the edited model failed elsewhere too"; exit 1; }
	@echo "both spoiled models were rejected, as expected"

# pin table of the integration notes, generated from the final database
pin-table:
	@test -s $(BUILD)/6_final.odb || { echo "FAIL $(BUILD)/6_final.odb is missing, make final first"; exit 1; }
	@mkdir -p $(LOGS)
	@PIN_TABLE_DB=$(BUILD)/6_final.odb PIN_TABLE_DOC=doc/pins.rst $(OPENROAD) flow/pin_table.tcl > $(LOGS)/pin_table.log 2>&1 \
	  || { tail -n 20 $(LOGS)/pin_table.log; exit 1; }
	@grep -E '^(west|south|north|east|written|FAIL)' $(LOGS)/pin_table.log

# scan flops whose SI pin is timed in mode shift, under the release's and the later shift
# constraints
SHIFT_DB ?= $(BUILD)/6_final.odb
.PHONY: shift-paths
shift-paths:
	@mkdir -p $(LOGS)
	@for sdc in constraints/hje_shift.sdc constraints/hje_eco_shift.sdc; do \
	  SHIFT_DB=$(SHIFT_DB) SHIFT_SDC=$$sdc $(OPENROAD) flow/shift_paths.tcl > $(LOGS)/shift_paths.log 2>&1 \
	    || { tail -n 20 $(LOGS)/shift_paths.log; exit 1; }; \
	  grep -E '^constraints' $(LOGS)/shift_paths.log; \
	done
