# PCE build

REVISION ?= base
NUM_THREADS ?= 8

include flow/config.mk

BUILD_DIR ?= build/$(REVISION)
KIT_DIR ?= build/kit
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/$(macro).lib)
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/$(macro).lef)
SYNTH_SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT_DIR)/lib/$(macro)_TT_1p8V_25C.lib)
DIE_HEIGHT := $(DIE_HEIGHT_$(REVISION))
UTILIZATION_TARGET := $(UTILIZATION_$(REVISION))
NETLIST_START := $(NETLIST_START_$(REVISION))
ifeq ($(NETLIST_START),)
$(error REVISION=$(REVISION) has no NETLIST_START_$(REVISION) in flow/config.mk)
endif

# The frozen netlist, which the short revision starts from: the base revision's scan netlist from its gpl
# stage, whose digest make frozen-netlist records
FROZEN_SOURCE := build/base/4_scan.v
FROZEN_SUM := netlist/pce_base_scan.v.sha256
FROZEN_NOTES := netlist/README.md
FROZEN_COMMIT ?=
FROZEN_RUN ?=

export REVISION NETLIST_START NUM_THREADS POINTS BUILD_DIR KIT_DIR RTL_FILES FUNC_SDC SHIFT_SDC
export PDK_ROOT FLOW_HOME PLATFORM_DIR TECH_LEF SC_LEF LIB_SLOW LIB_FAST SRAM_MACROS SRAM_LIBS SRAM_LEFS SYNTH_SRAM_LIBS
export DONT_USE_CELLS TIE_CELL ABC_DRIVER_CELL ABC_LOAD_FF
export UTILIZATION_TARGET DIE_WIDTH DIE_HEIGHT DIE_HEIGHT_base CORE_MARGIN KEEPOUT_WIDTH KEEPOUT_HEIGHT MACROS MACRO_CHANNEL MACRO_HALO
export SRAM_TOP_PITCH SRAM_TOP_OFFSET PIN_LAYER_VERTICAL PIN_LAYER_HORIZONTAL PIN_HEIGHT_LIMIT PIN_PITCH_SIDE PIN_PITCH_SOUTH
export ASYNC_INPUTS NORTH_PIN_X TAP_CELL TAP_DISTANCE SCAN_MAX_LENGTH SCAN_CHAINS_CORE SCAN_CHAINS_AXI
export PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
export CTS_ROOT_BUFFER CTS_BUFFERS CTS_DELAY_BUFFER CTS_GATE_DIAMETER LEAF_CLUSTER_SPAN LEAF_CLUSTER_FANOUT LEAF_BUFFER LEAF_TARGET_PERCENTILE LEAF_TOLERANCE LEAF_DELAY_CELLS LEAF_BALANCE_ROUNDS SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT
export ROUTING_ADJUSTMENTS DIODE_CELL ANTENNA_RATIO_MARGIN ROUTE_ITERATIONS FILL_CELLS SRAM_GDS CELL_GDS EXTRACTION_RULES
export FINAL_SOURCE HOLD_DELAY_CELL ANTENNA_BUFFER ECO_ROUNDS ECO_SETUP_RETRIES ECO_DONT_USE ECO_SLEW_BUFFER ECO_CLOCK_SLEW ECO_PORT_SKEW RESET_BUFFER RESET_LEAF_FANOUT RESET_LEAF_SPAN RESET_FANOUT RESET_MIN_LOADS

STAGE := flow/stage.sh
OPENROAD := openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
OPENROAD_PYTHON := openroad -python -no_splash -threads $(NUM_THREADS)
PYTHON ?= python3

# Settings that each stage reads, hashed with its input files
KIT_SETTINGS := $(SRAM_MACROS) $(SRAM_PIN_SLEW)
SYNTH_SETTINGS := $(POINTS) $(DONT_USE_CELLS) $(TIE_CELL) $(ABC_DRIVER_CELL) $(ABC_LOAD_FF)
FLOORPLAN_SETTINGS := $(REVISION) $(NETLIST_START) $(DIE_WIDTH) $(DIE_HEIGHT) $(DIE_HEIGHT_base) $(CORE_MARGIN) $(KEEPOUT_WIDTH) $(KEEPOUT_HEIGHT) \
  $(UTILIZATION_TARGET) $(MACROS) $(MACRO_CHANNEL) $(MACRO_HALO) $(SRAM_TOP_PITCH) $(SRAM_TOP_OFFSET) $(PIN_LAYER_VERTICAL) \
  $(PIN_LAYER_HORIZONTAL) $(PIN_HEIGHT_LIMIT) $(PIN_PITCH_SIDE) $(PIN_PITCH_SOUTH) $(NORTH_PIN_X) $(TAP_CELL) $(TAP_DISTANCE) \
  $(ASYNC_INPUTS) $(SCAN_MAX_LENGTH) $(TIE_CELL)
ROUTING_SETTINGS := $(DONT_USE_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER)
GPL_SETTINGS := $(NETLIST_START) $(ROUTING_SETTINGS) $(PLACE_DENSITY) $(SCAN_MAX_LENGTH) $(SCAN_CHAINS_CORE) $(SCAN_CHAINS_AXI)
PLACE_SETTINGS := $(ROUTING_SETTINGS) $(TIE_CELL) $(RESET_BUFFER) $(RESET_LEAF_FANOUT) $(RESET_LEAF_SPAN) $(RESET_FANOUT) $(RESET_MIN_LOADS)
REPAIR_SETTINGS := $(ROUTING_SETTINGS) $(TIE_CELL) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_BUFFER_PERCENT)
CTS_SETTINGS := $(REPAIR_SETTINGS) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_DELAY_BUFFER) $(CTS_GATE_DIAMETER) \
  $(LEAF_CLUSTER_SPAN) $(LEAF_CLUSTER_FANOUT) $(LEAF_BUFFER) \
  $(LEAF_TARGET_PERCENTILE) $(LEAF_TOLERANCE) $(LEAF_DELAY_CELLS) $(LEAF_BALANCE_ROUNDS)
GRT_SETTINGS := $(REPAIR_SETTINGS) $(ROUTING_ADJUSTMENTS) $(DIODE_CELL) $(ANTENNA_RATIO_MARGIN)
ROUTE_SETTINGS := $(ROUTING_SETTINGS) $(DIODE_CELL) $(ROUTE_ITERATIONS) $(FILL_CELLS)
FINAL_SETTINGS = $(FINAL_SOURCE) $(SRAM_MACROS) $(EXTRACTION_RULES)
OPEN_INPUTS := flow/open.tcl $(LIB_SLOW) $(LIB_FAST) $(SRAM_LIBS) $(PLATFORM_DIR)/setRC.tcl

.PHONY: all kit synth floorplan pdn gpl place cts grt route final views eco image check-floorplan check-floorplan-bad ci-checks ci-place ci-function ci-early ci-scripts ci signoff clean
.PHONY: frozen-netlist check-pins check-pins-bad

all: final

# Run-time copies of the SRAM views
kit:
	@$(STAGE) kit $(KIT_DIR)/kit.done $(KIT_DIR)/kit.log "$(KIT_SETTINGS)" -- flow/kit_views.py \
	  $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT_DIR)/lef/$(macro).lef $(SRAM_KIT_DIR)/lib/$(macro)_TT_1p8V_25C.lib) -- \
	  sh -c '$(PYTHON) flow/kit_views.py $(SRAM_KIT_DIR) $(KIT_DIR) $(SRAM_PIN_SLEW) $(SRAM_MACROS) && touch $(KIT_DIR)/kit.done'

# Record the digest of the frozen netlist, naming the base run's commit and run (FROZEN_COMMIT, FROZEN_RUN)
frozen-netlist:
	@test -n "$(FROZEN_COMMIT)" -a -n "$(FROZEN_RUN)" || { echo "frozen-netlist: give FROZEN_COMMIT and FROZEN_RUN" >&2; exit 1; }
	@bash flow/frozen_netlist.sh write $(FROZEN_SOURCE) $(FROZEN_SUM) $(FROZEN_NOTES) "$(FROZEN_COMMIT)" "$(FROZEN_RUN)"

# The base scan netlist against the recorded digest
.PHONY: check-frozen
check-frozen:
	@$(MAKE) --no-print-directory gpl REVISION=base BUILD_DIR=build/base
	bash flow/frozen_netlist.sh check $(FROZEN_SOURCE) $(FROZEN_SUM)

ifeq ($(NETLIST_START),frozen)
synth:
	@echo "synth: REVISION=$(REVISION) is not synthesized; it starts from the frozen netlist" >&2; exit 1

# The first stage builds the base revision through its gpl stage, checks its scan netlist against the digest
# and floorplans it unchanged
FLOORPLAN_NETLIST := $(BUILD_DIR)/1_frozen.v
floorplan: kit
	@$(MAKE) --no-print-directory gpl REVISION=base BUILD_DIR=build/base
	@$(STAGE) floorplan $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/2_floorplan.log "$(FLOORPLAN_SETTINGS)" -- \
	  $(FROZEN_SOURCE) $(FROZEN_SUM) flow/frozen_netlist.sh flow/floorplan.py $(TECH_LEF) $(SC_LEF) $(LIB_SLOW) $(SRAM_LIBS) $(SRAM_LEFS) -- \
	  sh -c 'bash flow/frozen_netlist.sh check $(FROZEN_SOURCE) $(FROZEN_SUM) $(FLOORPLAN_NETLIST) && $(OPENROAD_PYTHON) flow/floorplan.py'
else
FLOORPLAN_NETLIST := $(BUILD_DIR)/1_synth.v
synth: kit
	@$(STAGE) synth $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/1_synth.log "$(SYNTH_SETTINGS)" -- \
	  $(RTL_FILES) flow/synth.tcl flow/cell_report.py $(LIB_SLOW) $(SYNTH_SRAM_LIBS) -- \
	  sh -c 'yosys -c flow/synth.tcl && $(PYTHON) flow/cell_report.py $(BUILD_DIR)/synth_stat.json > $(BUILD_DIR)/synth_cells.txt'
	@cat $(BUILD_DIR)/synth_cells.txt

floorplan: synth
	@$(STAGE) floorplan $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/2_floorplan.log "$(FLOORPLAN_SETTINGS)" -- \
	  $(BUILD_DIR)/1_synth.v flow/floorplan.py $(TECH_LEF) $(SC_LEF) $(LIB_SLOW) $(SRAM_LIBS) $(SRAM_LEFS) -- \
	  $(OPENROAD_PYTHON) flow/floorplan.py
endif

pdn: floorplan
	@$(STAGE) pdn $(BUILD_DIR)/3_pdn.odb $(BUILD_DIR)/3_pdn.log "$(ROUTING_SETTINGS)" -- \
	  $(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl $(OPEN_INPUTS) -- \
	  $(OPENROAD) flow/pdn.tcl

# The frozen netlist keeps its chains, so a revision that starts from it does not stitch
gpl: pdn
	@$(STAGE) gpl $(BUILD_DIR)/4_gpl.odb $(BUILD_DIR)/4_gpl.log "$(GPL_SETTINGS)" -- \
	  $(BUILD_DIR)/3_pdn.odb flow/global_place.tcl $(if $(filter frozen,$(NETLIST_START)),,flow/scan_chains.tcl) $(OPEN_INPUTS) $(FUNC_SDC) -- \
	  $(OPENROAD) flow/global_place.tcl

place: gpl
	@$(STAGE) place $(BUILD_DIR)/5_place.odb $(BUILD_DIR)/5_place.log "$(PLACE_SETTINGS)" -- \
	  $(BUILD_DIR)/4_gpl.odb flow/place.tcl flow/reset_tree.tcl flow/report.tcl flow/reset_report.tcl $(OPEN_INPUTS) $(FUNC_SDC) -- \
	  $(OPENROAD) flow/place.tcl

cts: place
	@$(STAGE) cts $(BUILD_DIR)/6_cts.odb $(BUILD_DIR)/6_cts.log "$(CTS_SETTINGS)" -- \
	  $(BUILD_DIR)/5_place.odb flow/cts.tcl flow/report_modes.tcl flow/reset_report.tcl $(OPEN_INPUTS) $(FUNC_SDC) $(SHIFT_SDC) -- \
	  $(OPENROAD) flow/cts.tcl

grt: cts
	@$(STAGE) grt $(BUILD_DIR)/7_grt.odb $(BUILD_DIR)/7_grt.log "$(GRT_SETTINGS)" -- \
	  $(BUILD_DIR)/6_cts.odb flow/global_route.tcl flow/report_modes.tcl flow/reset_report.tcl $(OPEN_INPUTS) $(FUNC_SDC) $(SHIFT_SDC) -- \
	  $(OPENROAD) flow/global_route.tcl

route: grt
	@$(STAGE) route $(BUILD_DIR)/8_route.odb $(BUILD_DIR)/8_route.log "$(ROUTE_SETTINGS)" -- \
	  $(BUILD_DIR)/7_grt.odb flow/detail_route.tcl $(OPEN_INPUTS) -- \
	  $(OPENROAD) flow/detail_route.tcl

# Final database, netlist, parasitics and GDS, from the ECO's database once there is one; the route stage
# removes an ECO of an earlier route
FINAL_SOURCE = $(if $(wildcard $(BUILD_DIR)/8_eco.odb),8_eco.odb,8_route.odb)
final: route
	@$(STAGE) final $(BUILD_DIR)/9_final.gds $(BUILD_DIR)/9_final.log "$(FINAL_SETTINGS)" -- \
	  $(BUILD_DIR)/$(FINAL_SOURCE) flow/final.tcl flow/report_modes.tcl flow/reset_report.tcl flow/stream.py $(OPEN_INPUTS) $(EXTRACTION_RULES) $(PLATFORM_DIR)/$(PLATFORM).lyt $(CELL_GDS) $(SRAM_GDS) -- \
	  sh -c 'for step in write slow fast; do FINAL_STEP=$$step $(OPENROAD) flow/final.tcl || exit 1; done && \
	  klayout -zz -rd build=$(BUILD_DIR) -rd platform=$(PLATFORM_DIR) -r flow/stream.py && \
	  echo $(FINAL_SOURCE) > $(BUILD_DIR)/9_final.source'

# Hand-off views: abstract, a timing model for each corner, each in a session of its own, netlist, parasitics and constraints
views: final
	@$(STAGE) views $(BUILD_DIR)/views/pce.lef $(BUILD_DIR)/views.log "$(FINAL_SETTINGS)" -- \
	  $(BUILD_DIR)/9_final.gds $(BUILD_DIR)/9_final.odb flow/views.tcl $(OPEN_INPUTS) $(FUNC_SDC) $(SHIFT_SDC) -- \
	  sh -c 'VIEW_CORNER=slow $(OPENROAD) flow/views.tcl && VIEW_CORNER=fast $(OPENROAD) flow/views.tcl && \
	  VIEW_CORNER=abstract $(OPENROAD) flow/views.tcl'

# Repair what the final parasitics still fail, route the touched nets again, extract and check again, in
# rounds (flow/eco.sh), and rewrite the final outputs.
# The stage follows the routed database, so that the final outputs written from its result don't start it again.
eco: final
	@$(STAGE) eco $(BUILD_DIR)/8_eco.odb $(BUILD_DIR)/8_eco.log "$(REPAIR_SETTINGS) $(HOLD_DELAY_CELL) $(ANTENNA_BUFFER) $(DIODE_CELL) $(ROUTE_ITERATIONS) $(FILL_CELLS) $(ECO_ROUNDS) $(ECO_SETUP_RETRIES) $(ECO_DONT_USE) $(ECO_SLEW_BUFFER) $(ECO_CLOCK_SLEW) $(ECO_PORT_SKEW) $(ASYNC_INPUTS) $(LEAF_DELAY_CELLS) $(SRAM_MACROS)" -- \
	  $(BUILD_DIR)/8_route.odb flow/eco.sh flow/eco.tcl flow/eco_route.tcl flow/final.tcl flow/report_modes.tcl flow/reset_report.tcl $(OPEN_INPUTS) $(FUNC_SDC) $(SHIFT_SDC) $(EXTRACTION_RULES) -- \
	  sh flow/eco.sh
	@$(MAKE) --no-print-directory final

# Continue an ECO that stopped in round ECO_FIRST_ROUND from the previous round's output, with the current
# scripts, outside the stage's record, so that make eco runs every round again
.PHONY: eco-continue
eco-continue:
	@test -n "$(ECO_FIRST_ROUND)" || { echo "eco-continue: give ECO_FIRST_ROUND" >&2; exit 1; }
	ECO_FIRST_ROUND=$(ECO_FIRST_ROUND) sh flow/eco.sh
	@$(MAKE) --no-print-directory final

# Control flow of the ECO's routing with stand-ins for the router, on a routed database; it must fail on a
# copy of the script whose first route passes violations on without the fallback
.PHONY: eco-route-test
ECO_TEST_ODB ?= $(BUILD_DIR)/8_route.odb
eco-route-test:
	ECO_TEST_ODB=$(ECO_TEST_ODB) openroad -no_init -no_splash -threads 1 -exit tests/eco_route_test.tcl
	@sed -e '1i # deliberate test bug: violations after the first route skip the fallback' \
	  -e '/elseif {\[set violations \[route_violations/,+1d' flow/eco_route.tcl > $(BUILD_DIR)/eco_route_bad.tcl
	@if ECO_ROUTE_SCRIPT=$(BUILD_DIR)/eco_route_bad.tcl ECO_TEST_ODB=$(ECO_TEST_ODB) \
	  openroad -no_init -no_splash -threads 1 -exit tests/eco_route_test.tcl > $(BUILD_DIR)/eco_route_bad.log 2>&1; then \
	  echo "eco-route-test: the test passed a script without the fallback"; exit 1; \
	fi
	@grep "fails" $(BUILD_DIR)/eco_route_bad.log
	@echo "eco-route-test: the script without the fallback fails, as it must"

# Copy the small hand-off views (LEF, Liberty, SDC) into views/REVISION, where they are committed as generated
# files; netlists, parasitics and GDS are built, never committed
.PHONY: views-commit
views-commit: views
	mkdir -p views/$(REVISION)
	cp $(BUILD_DIR)/views/pce.lef $(BUILD_DIR)/views/pce_slow.lib $(BUILD_DIR)/views/pce_fast.lib \
	  $(BUILD_DIR)/views/pce.func.sdc $(BUILD_DIR)/views/pce.shift.sdc views/$(REVISION)/
	@cd $(BUILD_DIR)/views && ls -l pce.slow.spef pce.fast.spef ../9_final.gds && sha256sum pce.slow.spef pce.fast.spef ../9_final.gds

# Layout pictures of the placed and the final design
image: place
	IMAGE_ODB=$(BUILD_DIR)/5_place.odb IMAGE_FILE=runs/$(REVISION)_place.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl

.PHONY: image-final
image-final: final
	IMAGE_ODB=$(BUILD_DIR)/9_final.odb IMAGE_FILE=runs/$(REVISION)_final.png IMAGE_ROUTING=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl

# Floorplan and scan targets on the placed database
ODB ?= $(BUILD_DIR)/5_place.odb
check-floorplan:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(ODB)

# The floorplan check must fail on a macro turned the wrong way
check-floorplan-bad: gpl
	$(OPENROAD_PYTHON) tests/cases/turned_macro.py $(BUILD_DIR)/4_gpl.odb $(BUILD_DIR)/turned_macro.odb
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD_DIR)/turned_macro.odb > $(BUILD_DIR)/turned_macro.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a turned macro"; exit 1; \
	fi
	@grep "FAIL" $(BUILD_DIR)/turned_macro.log | grep -v "chain [0-9]"
	@echo "check-floorplan-bad: the turned macro fails the check, as it must"

# Shift mode simulation of every scan chain in the database
.PHONY: scan-sim four-state
scan-sim:
	$(PYTHON) scripts/scan_shift.py $(ODB)

# Insertion delay and skew of both clocks at both corners, from a database with its extracted parasitics
CLOCK_DB ?= 9_final.odb
.PHONY: clock-report
clock-report:
	CLOCK_DB=$(CLOCK_DB) $(OPENROAD) scripts/clock_report.tcl

# Resets with unknown inputs on the synthesized netlist, or on the frozen one as the floorplan stage unpacked it
four-state: $(if $(filter frozen,$(NETLIST_START)),floorplan,synth)
	$(PYTHON) scripts/four_state.py $(FLOORPLAN_NETLIST)

# Kept pins: every west, south and east pin of the short revision in the same shape on the same layer as in the
# base revision, the north pins in the same order, x offsets and layer on the short north edge, and the same
# keep-out. PIN_ODB and PIN_BASE_ODB name other databases, such as the placed ones.
PIN_ODB ?= build/short/9_final.odb
PIN_BASE_ODB ?= build/base/9_final.odb
check-pins:
	$(OPENROAD_PYTHON) scripts/check_pins.py $(PIN_ODB) $(PIN_BASE_ODB)

# The kept-pin check must fail on a copy of the short database with one west pin moved up by a track
check-pins-bad:
	@mkdir -p build/short
	$(OPENROAD_PYTHON) tests/cases/moved_pin.py $(PIN_ODB) build/short/moved_pin.odb
	@if $(OPENROAD_PYTHON) scripts/check_pins.py build/short/moved_pin.odb $(PIN_BASE_ODB) > build/short/moved_pin.log 2>&1; then \
	  cat build/short/moved_pin.log; echo "check-pins-bad: the check passed a moved pin"; exit 1; \
	fi
	@grep "FAIL" build/short/moved_pin.log
	@echo "check-pins-bad: the moved pin fails the check, as it must"

# Continuous integration through global placement
ci-checks: gpl
	CHECK_ODB=4_gpl.odb CHECK_SDC=$(FUNC_SDC) $(OPENROAD) flow/ci_checks.tcl
	CHECK_ODB=4_gpl.odb CHECK_SDC=$(SHIFT_SDC) $(OPENROAD) flow/ci_checks.tcl

ci-place: ci-checks
	$(MAKE) check-floorplan ODB=$(BUILD_DIR)/4_gpl.odb
	$(MAKE) check-floorplan-bad

# Sign-off checks of the sources: lock, bench, coverage and mutants
SIGNOFF_CONFIG ?= signoff/pce.toml
SIGNOFF_JOBS ?= $(NUM_THREADS)
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

# Constraints and taps of every mode and corner on the placed database
ci-early: gpl
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/4_gpl.odb -j $(SIGNOFF_JOBS) --out build/signoff/ci-early

# Scan shift through every chain and the four-state reset check
ci-scripts: gpl
	$(MAKE) four-state
	$(MAKE) scan-sim ODB=$(BUILD_DIR)/4_gpl.odb

ci: ci-function ci-place ci-early ci-scripts

# Full sign-off of a revision from its final database after the ECO, the project's own checks on it and its
# hand-off views, whose committed copies sign-off compares under [[rebuilt]]
signoff: eco
	$(MAKE) signoff-checks

# The same on the final database as it stands, after make eco-continue
.PHONY: signoff-checks
signoff-checks:
	$(MAKE) check-frozen
	$(MAKE) check-floorplan ODB=$(BUILD_DIR)/9_final.odb
	$(if $(filter short,$(REVISION)),$(MAKE) check-pins PIN_ODB=$(BUILD_DIR)/9_final.odb)
	$(MAKE) scan-sim ODB=$(BUILD_DIR)/9_final.odb
	$(MAKE) clock-report
	$(MAKE) four-state
	$(MAKE) views
	@cd $(BUILD_DIR) && ls -l views/pce.slow.spef views/pce.fast.spef 9_final.gds && sha256sum views/pce.slow.spef views/pce.fast.spef 9_final.gds
	signoff run $(SIGNOFF_CONFIG) -D revision=$(REVISION) -j $(SIGNOFF_JOBS) --out build/signoff/pce-$(REVISION) $(SIGNOFF_FLAGS)

clean:
	rm -rf $(BUILD_DIR)
