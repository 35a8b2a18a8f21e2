# ircr: synthesis and layout

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN_NAME := ircr
LANES ?= 4

# Builds on release 1.2's RTL
# GRADE=drop_irq builds release 1.2, GRADE=130 the 130 MHz grade, GRADE=lp the low-power build,
# GRADE=compact the compact derivative and GRADE=mem the memory derivative, each into its own
# folder: release 1.2's RTL with the build's changes, from a patched copy, and the build's
# constraints and settings, which grades/ircr_GRADE/grade.mk names. Without GRADE, the flow
# builds release 1.1.
GRADE ?=
ifneq ($(GRADE),)
GRADE_NAME = ircr_$(GRADE)
GRADE_DIR = grades/$(GRADE_NAME)
include $(GRADE_DIR)/grade.mk
BUILD = build/$(GRADE_NAME)
GRADE_SRC = $(BUILD)/src
CONSTRAINTS_DIR = $(GRADE_CONSTRAINTS)
CORE_PERIOD_NS := $(shell sed -n 's/^set core_period \([0-9.]*\)$$/\1/p' $(CONSTRAINTS_DIR)/ircr_func.sdc)
RTL_DIR = $(GRADE_SRC)/rtl
export GRADE_SETTINGS = $(CURDIR)/$(GRADE_DIR)/settings.tcl
GRADE_INPUTS = $(GRADE_DIR)/settings.tcl $(GRADE_PINS)
# Set here, not taken from the environment, where a release build may have exported its own
NETLIST = $(BUILD)/1_synth.v
SDC_FILE = $(CONSTRAINTS_DIR)/ircr_func.sdc
export CONSTRAINTS_DIR RTL_DIR CORE_PERIOD_NS
else
# Release 1.1 keeps its frozen pins. A copy's make that a grade calls keeps the grade's settings.
export GRADE_SETTINGS ?= $(CURDIR)/flow/release_pins.tcl
GRADE_INPUTS = flow/release_pins.tcl grades/ircr_130/pins.tcl
endif
BUILD ?= build/ircr
CONSTRAINTS_DIR ?= constraints
NETLIST ?= $(BUILD)/1_synth.v
SDC_FILE ?= $(CONSTRAINTS_DIR)/ircr_func.sdc
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME NETLIST SDC_FILE PLATFORM_DIR SRAM_DIR
ifdef PLANNED_CELL_AREA
export PLANNED_CELL_AREA
endif
ifdef HOLD_MARGIN
export HOLD_MARGIN
endif
export RESULTS_DIR = $(BUILD)
export REPORTS_DIR = $(BUILD)/reports
LOGS = $(BUILD)/logs
STAMPS = $(BUILD)/stamps

ifeq ($(GRADE),)
RTL = $(sort $(wildcard rtl/*.v))
else
RTL = $(GRADE_SRC)/rtl.sha256
endif
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc $(CONSTRAINTS_DIR)/*.sdc))
SETTINGS = flow/settings.tcl
# The stages follow the grade's settings and pins too
LAYOUT_SETTINGS = $(SETTINGS) $(GRADE_INPUTS)
SCAN_SCRIPTS = flow/clock_domain.tcl $(LAYOUT_SETTINGS)

.PHONY: all synth check-synth-log check-synth-log-bad floorplan pdn place cts hold finish route eco final ci-place picture \
  check-floorplan check-floorplan-bad clean-layout FORCE \
  test test-fourstate test-faults test-faults-survivors model-check model-rebuilt equivalence early signoff-function signoff ci
all: place

# Content stamps
# Each stage depends on a hash of its inputs, which is rewritten only when the
# hash changes, so a stage is redone when an input's content changes and not
# when a file is only touched.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(strip $(1))"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define layout_stage
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	$(LAYOUT) $(strip $(1)) 2>&1 | tee $(LOGS)/$(strip $(2)).log
endef

# Synthesis
$(STAMPS)/synth.sha256: tools/synth.tcl $(RTL) $(CONSTRAINTS) FORCE
	$(call stamp, $(LANES) $(SYNTH_BUFFER_RESETS))

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha256
	@mkdir -p $(LOGS)
	$(SYNTH) tools/synth.tcl $(BUILD) $(LANES) 2>&1 | tee $(LOGS)/1_synth.log

synth: $(BUILD)/1_synth.v

# Synthesis aimed at the clock of the constraints, with its timing report taken at that period
check-synth-log: $(BUILD)/1_synth.v
	$(SYNTH_LOG_CHECK) $(LOGS)/1_synth.log

# The same check on damaged copies of that log, each of which it must fail
check-synth-log-bad: $(BUILD)/1_synth.v
	$(SYNTH_LOG_CHECK_TEST) $(LOGS)/1_synth.log $(BUILD)/synth_log_tests

# Floorplan, with the scan flops swapped in before the grid
$(STAMPS)/floorplan.sha256: flow/floorplan.tcl $(LAYOUT_SETTINGS) $(NETLIST) $(CONSTRAINTS) FORCE
	$(call stamp, $(SDC_FILE) $(PLANNED_CELL_AREA))

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call layout_stage, flow/floorplan.tcl, 2_1_floorplan)

$(STAMPS)/scan_swap.sha256: flow/scan_swap.tcl $(SCAN_SCRIPTS) $(BUILD)/2_1_floorplan.odb FORCE
	$(call stamp)

$(BUILD)/2_2_scan_swap.odb: $(STAMPS)/scan_swap.sha256
	$(call layout_stage, flow/scan_swap.tcl, 2_2_scan_swap)

floorplan: $(BUILD)/2_2_scan_swap.odb

# Power grid
$(STAMPS)/pdn.sha256: flow/pdn.tcl $(LAYOUT_SETTINGS) $(BUILD)/2_2_scan_swap.odb FORCE
	$(call stamp)

$(BUILD)/2_3_pdn.odb: $(STAMPS)/pdn.sha256
	$(call layout_stage, flow/pdn.tcl, 2_3_pdn)

pdn: $(BUILD)/2_3_pdn.odb

# Global placement, then scan stitching by location
$(STAMPS)/global_place.sha256: flow/place.tcl $(LAYOUT_SETTINGS) $(CONSTRAINTS) $(BUILD)/2_3_pdn.odb FORCE
	$(call stamp, $(SDC_FILE))

$(BUILD)/3_1_place_gp.odb: $(STAMPS)/global_place.sha256
	$(call layout_stage, flow/place.tcl, 3_1_place_gp)

$(STAMPS)/scan_stitch.sha256: flow/scan_stitch.tcl $(SCAN_SCRIPTS) $(BUILD)/3_1_place_gp.odb FORCE
	$(call stamp)

$(BUILD)/3_2_scan_stitch.odb: $(STAMPS)/scan_stitch.sha256
	$(call layout_stage, flow/scan_stitch.tcl, 3_2_scan_stitch)

# Repair and detailed placement
$(STAMPS)/detail_place.sha256: flow/detail_place.tcl $(LAYOUT_SETTINGS) $(CONSTRAINTS) $(BUILD)/3_2_scan_stitch.odb FORCE
	$(call stamp, $(SDC_FILE))

$(BUILD)/3_3_place.odb: $(STAMPS)/detail_place.sha256
	$(call layout_stage, flow/detail_place.tcl, 3_3_place)

place: $(BUILD)/3_3_place.odb $(BUILD)/3_place.png

# Clock tree
STAGE_REPORT = flow/stage_report.tcl

$(STAMPS)/cts.sha256: flow/cts.tcl $(STAGE_REPORT) $(LAYOUT_SETTINGS) $(CONSTRAINTS) $(BUILD)/3_3_place.odb FORCE
	$(call stamp, $(SDC_FILE))

$(BUILD)/4_1_cts.odb: $(STAMPS)/cts.sha256
	$(call layout_stage, flow/cts.tcl, 4_1_cts)

cts: $(BUILD)/4_1_cts.odb

# Hold repair
$(STAMPS)/hold.sha256: flow/hold.tcl $(STAGE_REPORT) $(LAYOUT_SETTINGS) $(CONSTRAINTS) $(BUILD)/4_1_cts.odb FORCE
	$(call stamp, $(SDC_FILE) $(HOLD_MARGIN))

$(BUILD)/4_2_hold.odb: $(STAMPS)/hold.sha256
	$(call layout_stage, flow/hold.tcl, 4_2_hold)

hold: $(BUILD)/4_2_hold.odb

# Spare cells and decap
$(STAMPS)/decap_spares.sha256: flow/decap_spares.tcl $(STAGE_REPORT) $(LAYOUT_SETTINGS) $(CONSTRAINTS) \
    $(BUILD)/4_2_hold.odb FORCE
	$(call stamp, $(SDC_FILE) $(HOLD_MARGIN))

$(BUILD)/4_3_finish.odb: $(STAMPS)/decap_spares.sha256
	$(call layout_stage, flow/decap_spares.tcl, 4_3_finish)

finish: $(BUILD)/4_3_finish.odb

# Global and detailed routing
ROUTED = $(BUILD)/5_1_grt.odb $(BUILD)/5_2_route.odb

$(STAMPS)/route.sha256: flow/route.tcl $(STAGE_REPORT) $(LAYOUT_SETTINGS) $(CONSTRAINTS) $(BUILD)/4_3_finish.odb FORCE
	$(call stamp, $(SDC_FILE) $(HOLD_MARGIN))

$(ROUTED) &: $(STAMPS)/route.sha256
	$(call layout_stage, flow/route.tcl, 5_route)

route: $(BUILD)/5_2_route.odb

# Post-route ECO: timed in every mode as sign-off times it, and repaired in
# place where anything fails; a clean database passes unchanged
$(STAMPS)/eco.sha256: flow/eco.tcl flow/extraction.tcl $(STAGE_REPORT) $(LAYOUT_SETTINGS) $(CONSTRAINTS) $(BUILD)/5_2_route.odb FORCE
	$(call stamp)

$(BUILD)/5_3_eco.odb: $(STAMPS)/eco.sha256
	$(call layout_stage, flow/eco.tcl, 5_3_eco)

eco: $(BUILD)/5_3_eco.odb

# Fill cells and the final views
FINAL_VIEWS = $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v

$(STAMPS)/final.sha256: flow/final.tcl $(STAGE_REPORT) $(LAYOUT_SETTINGS) $(CONSTRAINTS) $(BUILD)/5_3_eco.odb FORCE
	$(call stamp, $(SDC_FILE))

$(FINAL_VIEWS) &: $(STAMPS)/final.sha256
	$(call layout_stage, flow/final.tcl, 5_4_final)

final: $(FINAL_VIEWS) $(BUILD)/final.png

$(BUILD)/final.png: flow/picture.tcl $(BUILD)/final.def
	DEF_FILE=$(BUILD)/final.def IMAGE_FILE=$@ IMAGE_WIDTH=1200 $(PICTURE) flow/picture.tcl 2>&1 \
	  | tee $(LOGS)/final_picture.log

# The README's picture of the final layout, committed with this as its generator; make
# GRADE=130 doc-picture draws the grade's
DOC_PICTURE = doc/$(if $(GRADE),$(GRADE_NAME),ircr)_routed.png
.PHONY: doc-picture
doc-picture: $(BUILD)/final.def
	DEF_FILE=$(BUILD)/final.def IMAGE_FILE=$(DOC_PICTURE) IMAGE_WIDTH=640 $(PICTURE) flow/picture.tcl 2>&1 \
	  | tee $(LOGS)/doc_picture.log

# The pin table of the final layout, committed with this as its generator; make GRADE=compact
# doc-pins writes the compact derivative's
DOC_PINS = doc/$(if $(GRADE),pins_$(GRADE),pins).rst
.PHONY: doc-pins
doc-pins: $(BUILD)/final.def
	PIN_TABLE_TITLE="$(if $(GRADE),Pins of the $(GRADE_PIN_TABLE),ircr pins)" \
	  PIN_TABLE_COMMAND="make $(if $(GRADE),GRADE=$(GRADE) )doc-pins" \
	  $(LAYOUT_PYTHON) scripts/pin_table.py $(BUILD)/final.def $(DOC_PINS) < /dev/null 2>&1 | tee $(LOGS)/doc_pins.log

# The 130 MHz grade's pins, as release 1.1's final layout places them, committed with this as
# their generator
.PHONY: grade-pins
grade-pins: $(BUILD)/final.def
	$(PYTHON) scripts/pin_placement.py $(BUILD)/final.def grades/ircr_130/pins.tcl

# CI: the flow through global placement and stitching, then its checks
# A build with its own outline is held to its own settings too, and to a reference pin order.
FLOORPLAN_CHECK_ARGS = $(SETTINGS) $(if $(GRADE),$(GRADE_DIR)/settings.tcl) $(if $(GRADE_PIN_ORDER),--pin-order $(GRADE_PIN_ORDER))

$(STAMPS)/check_place.sha256: flow/check_place.tcl scripts/check_floorplan.py $(LAYOUT_SETTINGS) $(CONSTRAINTS) \
    $(BUILD)/3_2_scan_stitch.odb FORCE
	$(call stamp, $(SDC_FILE))

$(REPORTS_DIR)/check_place.txt: $(STAMPS)/check_place.sha256
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	$(LAYOUT) flow/check_place.tcl 2>&1 | tee $(LOGS)/check_place.log
	$(LAYOUT_PYTHON) scripts/check_floorplan.py $(BUILD)/3_2_scan_stitch.def $(FLOORPLAN_CHECK_ARGS) < /dev/null 2>&1 \
	  | tee $(LOGS)/check_floorplan.log
	grep -h -E "^(placement|floorplan) check:" $(LOGS)/check_place.log $(LOGS)/check_floorplan.log > $@

ci-place: $(REPORTS_DIR)/check_place.txt

# Floorplan check on the placed layout, and once on a damaged copy
check-floorplan: $(BUILD)/3_3_place.odb
	$(LAYOUT_PYTHON) scripts/check_floorplan.py $(BUILD)/3_place.def $(FLOORPLAN_CHECK_ARGS) < /dev/null

check-floorplan-bad: $(BUILD)/3_2_scan_stitch.odb
	LAYOUT_PYTHON="$(LAYOUT_PYTHON)" $(PYTHON) tests/test_check_floorplan.py $(BUILD)/3_2_scan_stitch.def $(SETTINGS) \
	  grades/ircr_130/pins.tcl

# Picture of the placed layout
$(BUILD)/3_place.png: flow/picture.tcl $(BUILD)/3_3_place.odb
	DEF_FILE=$(BUILD)/3_place.def IMAGE_FILE=$@ IMAGE_WIDTH=1200 $(PICTURE) flow/picture.tcl 2>&1 \
	  | tee $(LOGS)/3_place_picture.log

picture: $(BUILD)/3_place.png

# Testbench, in Verilator and in the four-state simulator
test:
	bash tb/run.sh verilator build/bench

test-fourstate:
	bash tb/run.sh fourstate build/bench

# BIST against faults injected into the SRAM models, and the clock gates idle and
# running, on the RTL
test-faults:
	bash tb/run_faults.sh rtl build/faults/rtl

# The same testbench on copies of the RTL, each with one survivor of the sign-off's
# mutant check applied by hand; every copy must fail
test-faults-survivors:
	@rm -rf build/faults/survivors
	@numbers=$$($(PYTHON) tests/bist_survivors.py build/faults/survivors) || exit 1; \
	caught=0; missed=0; \
	for number in $$numbers; do \
	  if RTL_DIR=build/faults/survivors/mutant_$$number/rtl bash tb/run_faults.sh rtl \
	      build/faults/survivors/bench_$$number > build/faults/survivors/mutant_$$number.log 2>&1; then \
	    missed=$$((missed + 1)); echo "FAIL  mutant $$number passed every run"; \
	  else caught=$$((caught + 1)); echo "pass  mutant $$number: $$(tail -n 1 build/faults/survivors/mutant_$$number.log)"; fi; \
	done; \
	echo "survivors: $$caught caught, $$missed missed"; \
	test $$missed -eq 0 && test $$caught -gt 0

# Reference model self-check
model-check:
	$(PYTHON) model/test_model.py

# Regenerated cases and tables must equal the committed ones; the pattern generator's hand-written case and
# the damaged RTL of the port runs are not the model's
model-rebuilt:
	rm -rf build/model && mkdir -p build/model/rtl build/model/cases
	$(PYTHON) model/gen_tables.py build/model/rtl
	diff -q build/model/rtl/ircr_sincos_table.v rtl/ircr_sincos_table.v
	diff -q build/model/rtl/ircr_recip_table.v rtl/ircr_recip_table.v
	$(PYTHON) model/gen_cases.py build/model/cases
	diff -r -q -x README.rst -x 'atpg_small*' -x '*.patch' build/model/cases tests/cases

# Equivalence of the stitched netlist with the RTL
equivalence: $(BUILD)/3_2_scan_stitch.odb
	bash tools/equivalence.sh $(BUILD)/3_2_scan_stitch.v $(BUILD)/stages build/equivalence 2>&1 \
	  | tee $(LOGS)/equivalence.log

# Sign-off checks of constraints on the placed design, and of the RTL and bench
early: $(BUILD)/3_2_scan_stitch.odb
	signoff run signoff/ircr.toml --early $(BUILD)/3_2_scan_stitch.def --out build/signoff-early -j $(THREADS)

signoff-function:
	signoff run signoff/ircr.toml --only lock,design,bench,mutants,coverage --out build/signoff-function -j $(THREADS)

# Full sign-off from a clean build: every layout to its filled GDS and hand-off views, then
# the sign-off command on each configuration, one at a time, while our own checks of the
# three layouts run beside it; every part runs, and any failure fails the target
signoff:
	$(MAKE) --no-print-directory final fill handoff-views
	$(MAKE) --no-print-directory -j 4 grade-drop_irq-build grade-130-build grade-lp-build grade-compact-build \
	  grade-mem-build
	$(MAKE) --no-print-directory -j 2 signoff-commands signoff-own-checks

# SIGNOFF_OPTIONS=--record renews runs/signoff.csv from these runs, after a change that moves the figures
SIGNOFF_OPTIONS ?=
.PHONY: signoff-commands signoff-own-checks
signoff-commands:
	@status=0; \
	for name in ircr ircr_drop_irq ircr_130 ircr_lp ircr_compact ircr_mem; do \
	  signoff run signoff/$$name.toml --out build/signoff/$$name -j $(THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	done; \
	exit $$status

signoff-own-checks:
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-bad || status=1; \
	$(MAKE) --no-print-directory check-tm2 check-tm2-bad || status=1; \
	$(MAKE) --no-print-directory -k GRADE=drop_irq grade-own-checks grade-equivalence grade-dropin || status=1; \
	$(MAKE) --no-print-directory -k GRADE=130 grade-own-checks grade-equivalence grade-dropin grade-dropin-bad || status=1; \
	$(MAKE) --no-print-directory -k GRADE=lp grade-own-checks grade-own-checks-bad grade-equivalence grade-dropin \
	  grade-dropin-bad check-synth-log check-synth-log-bad || status=1; \
	$(MAKE) --no-print-directory -k GRADE=compact grade-own-checks grade-own-checks-bad grade-equivalence \
	  check-floorplan check-synth-log compact-equivalence grade-gate-test-paths || status=1; \
	$(MAKE) --no-print-directory -k GRADE=mem grade-own-checks grade-own-checks-bad grade-equivalence \
	  check-floorplan check-synth-log grade-gate-test-paths || status=1; \
	$(MAKE) --no-print-directory port-faults-netlists || status=1; \
	exit $$status

# Continuous integration
# Every step runs even after one fails, and the last line counts them.
CI_STEPS = model-check model-rebuilt test-faults signoff-function grade-drop_irq-function grade-130-function \
  grade-lp-function grade-compact-function grade-mem-function port-faults port-faults-bad \
  grade-drop_irq-port-faults grade-130-port-faults grade-lp-port-faults grade-compact-port-faults \
  grade-mem-port-faults \
  ci-place grade-compact-ci-place grade-mem-ci-place \
  check-floorplan-bad check-tm2-bad atpg-test check-redundant-test dft-harness-test \
  equivalence early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAIL ci step $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Own sign-off checks
# The targets that the sign-off command does not measure, held on the final
# layout: clock skew at both corners, idle power against full load, decap share,
# spare cells, utilization, scan shift through every chain and the four-state
# reset check. Each check closes with a count and fails on a miss or when it
# cannot run. A missing layout fails its check, as these targets never build
# one. own-checks-bad feeds each check a damaged input, which it must fail.
OWN ?= build/own_checks
OWN_CHECKS = own-skew own-power own-decap own-spares own-utilization own-scan own-reset own-faults
FINAL_DB ?= $(BUILD)/final.odb
FINAL_DEF ?= $(BUILD)/final.def
FINAL_NETLIST ?= $(BUILD)/final.v
STITCHED_NETLIST ?= $(BUILD)/3_2_scan_stitch.v
CELL_MODELS = $(OWN)/cells/sg13g2_cells.v
TYPICAL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: own-checks own-checks-bad $(OWN_CHECKS)
own-checks own-checks-bad $(OWN_CHECKS): THREADS = 4

# Cell models for netlist simulation, from the Liberty functions
$(CELL_MODELS): $(TYPICAL_LIB) tools/tools.mk
	@mkdir -p $(@D)
	$(call write_cell_models,$<,$@)

own-skew:
	@mkdir -p $(OWN)
	@status=0; for corner in slow fast; do \
	  SKEW_CORNER=$$corner LAYOUT_DB=$(FINAL_DB) $(LAYOUT) scripts/check_skew.tcl 2>&1 \
	    | tee $(OWN)/skew_$$corner.log || status=1; \
	done; exit $$status

own-power: $(CELL_MODELS)
	@mkdir -p $(OWN)
	LAYOUT="$(LAYOUT)" THREADS=$(THREADS) bash scripts/check_idle_power.sh $(FINAL_NETLIST) $(FINAL_DB) \
	  $(CELL_MODELS) $(OWN)/power 2>&1 | tee $(OWN)/power.log

own-decap:
	@mkdir -p $(OWN)
	LAYOUT_DB=$(FINAL_DB) $(LAYOUT) scripts/check_decap.tcl 2>&1 | tee $(OWN)/decap.log

own-spares:
	@mkdir -p $(OWN)
	LAYOUT_DB=$(FINAL_DB) SPARE_MAP=$(OWN)/spare_map.txt $(LAYOUT) scripts/check_spares.tcl 2>&1 \
	  | tee $(OWN)/spares.log

own-utilization:
	@mkdir -p $(OWN)
	LAYOUT_DEF=$(FINAL_DEF) $(LAYOUT) scripts/check_utilization.tcl 2>&1 | tee $(OWN)/utilization.log

own-scan: $(CELL_MODELS)
	@mkdir -p $(OWN)
	THREADS=$(THREADS) bash scripts/check_scan.sh $(FINAL_NETLIST) $(STITCHED_NETLIST) $(CELL_MODELS) $(OWN)/scan 2>&1 \
	  | tee $(OWN)/scan.log

# The RTL of design.json by default; RESET_X_FILES gives a netlist instead
RESET_X_FILES ?=

own-reset:
	@mkdir -p $(OWN)
	bash scripts/check_reset_x.sh $(OWN)/reset $(RESET_X_FILES) 2>&1 | tee $(OWN)/reset.log

own-faults: $(CELL_MODELS)
	@mkdir -p $(OWN)
	CELLS=$(CELL_MODELS) bash tb/run_faults.sh netlist $(FINAL_NETLIST) $(OWN)/faults 2>&1 | tee $(OWN)/faults.log

# Every check runs even after one fails, and the last line counts them
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAIL own check $$check"; fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The power test reads the dumps that own-power leaves
own-checks-bad: $(CELL_MODELS)
	LAYOUT="$(LAYOUT)" THREADS=$(THREADS) FINAL_DB=$(FINAL_DB) \
	  FINAL_DEF=$(FINAL_DEF) FINAL_NETLIST=$(FINAL_NETLIST) STITCHED_NETLIST=$(STITCHED_NETLIST) \
	  CELL_MODELS=$(CELL_MODELS) POWER_DUMPS=$(OWN)/power \
	  $(PYTHON) tests/test_own_checks.py $(OWN)/tests 2>&1 | tee $(OWN)/tests.log

# GDS, fill and hand-off views
# The final DEF is streamed with the kit's cell and SRAM layouts and then filled. TopMetal2
# fill stays out of the three corridors that the chip's straps use, and the abstract
# closes TopMetal2 everywhere else. Each Liberty view is written in a session of its own.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
# The folder of the final database whose GDS and views are made: release 1.1's
# by default, an ECO's when given
FINAL_DIR ?= $(BUILD)
FINAL_LOGS = $(FINAL_DIR)/logs
GDS_DEF ?= $(FINAL_DIR)/final.def
GDS_DB ?= $(FINAL_DIR)/final.odb
HANDOFF = $(FINAL_DIR)/handoff
HANDOFF_CORNERS = slow typ fast
MODEL_SDC_FILES = ircr_func.sdc ircr_shift.sdc ircr_capture.sdc ircr_clocks.sdc ircr_ports.sdc
MODEL_SDC_DIR = $(FINAL_DIR)/model_sdc
TM2_CORRIDOR_WIDTH = 60
TM2_CORRIDOR_CLEARANCE = 5
TM2_CORRIDOR_FRACTIONS := $(shell sed -n 's/^set feed_fractions {\(.*\)}$$/\1/p' $(SETTINGS))
CORRIDORS = --corridor-fractions $(TM2_CORRIDOR_FRACTIONS) --corridor-width $(TM2_CORRIDOR_WIDTH)
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ircr_$(corner).spef)
HANDOFF_MODES = func shift bist capture
# Timing views of the test modes, at the slow and fast corners
TEST_MODES = shift capture
TEST_VIEWS = $(foreach mode,$(TEST_MODES),$(foreach corner,slow fast,$(HANDOFF)/ircr_$(mode)_$(corner).lib))
HANDOFF_MODE_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/ircr_$(mode).sdc)
handoff_timing = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/ircr_timing_$(mode)_$(1).rpt $(HANDOFF)/ircr_timing_$(mode)_$(1)_paths.rpt)
HANDOFF_TIMING = $(call handoff_timing,slow) $(call handoff_timing,fast) $(HANDOFF)/ircr_timing_test_mode_slow.rpt
HANDOFF_IR = $(HANDOFF)/ircr_ir_VDD.rpt $(HANDOFF)/ircr_ir_VSS.rpt
HANDOFF_VIEWS = $(HANDOFF)/ircr.gds $(HANDOFF)/ircr.lef $(HANDOFF)/ircr.v $(HANDOFF_SPEF) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ircr_$(corner).lib) $(TEST_VIEWS) $(HANDOFF_MODE_SDC) \
  $(HANDOFF)/ircr_spare_map.txt $(HANDOFF_TIMING) $(HANDOFF_IR)
# The commit and run that the hand-off's README names; a release sets the run
HANDOFF_RUN ?= a local build
HANDOFF_RELEASE ?= release 1.1, register map version 1
HANDOFF_CLOCK ?= 115 MHz
HANDOFF_COMMIT ?= $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)$(shell git diff --quiet HEAD -- 2>/dev/null || echo ", with changes not committed")

.PHONY: gds fill handoff handoff-views check-tm2 check-tm2-bad
gds fill handoff handoff-views check-tm2: THREADS = 4

$(FINAL_DIR)/unfilled.gds: flow/gds.py $(GDS_DEF)
	@mkdir -p $(FINAL_LOGS)
	$(GDS_PYTHON) flow/gds.py --def $(GDS_DEF) --out $@ --tech $(KLAYOUT_TECH)/sg13g2.lyt \
	  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --cell-gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds --macro-dir $(SRAM_DIR) \
	  2>&1 | tee $(FINAL_LOGS)/gds.log

gds: $(FINAL_DIR)/unfilled.gds

$(FINAL_DIR)/final.gds: flow/fill.py $(FINAL_DIR)/unfilled.gds
	$(GDS_PYTHON) flow/fill.py --gds $(FINAL_DIR)/unfilled.gds --out $@ --macro-dir $(SRAM_DIR) $(CORRIDORS) \
	  --corridor-clearance $(TM2_CORRIDOR_CLEARANCE) --threads $(THREADS) $(FILL_OPTIONS) 2>&1 | tee $(FINAL_LOGS)/fill.log

# Density by the kit's deck, every layer's figure and the rules it flags
$(FINAL_DIR)/reports/density.txt: $(FINAL_DIR)/final.gds
	@mkdir -p $(FINAL_DIR)/reports
	rm -rf $(FINAL_DIR)/density
	$(GDS_PYTHON) $(KLAYOUT_TECH)/drc/run_drc.py --path=$< --topcell=$(DESIGN_NAME) --run_dir=$(FINAL_DIR)/density \
	  --density_only --density_thr=$(THREADS) > $(FINAL_LOGS)/density.log 2>&1
	grep -h "Density % =" $(FINAL_DIR)/density/*_density.log | sed 's/.*: //' > $@.new
	test $$(wc -l < $@.new) -ge 10 || { echo "the density deck gave no table, see $(FINAL_LOGS)/density.log"; exit 1; }
	grep -h -o "Violated rules are : .*\|KLayout DRC Check Passed" $(FINAL_LOGS)/density.log >> $@.new
	mv $@.new $@
	cat $@

fill: $(FINAL_DIR)/final.gds $(FINAL_DIR)/reports/density.txt

# Hand-off views
$(HANDOFF)/ircr.gds: $(FINAL_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(FINAL_DIR)/ircr_abstract.lef $(HANDOFF)/ircr.v $(HANDOFF_SPEF) $(HANDOFF)/ircr_spare_map.txt &: flow/handoff.tcl \
    flow/extraction.tcl $(SETTINGS) $(GDS_DB)
	@mkdir -p $(FINAL_LOGS) $(HANDOFF)
	FINAL_ODB=$(GDS_DB) HANDOFF_DIR=$(HANDOFF) ABSTRACT_LEF=$(FINAL_DIR)/ircr_abstract.lef $(LAYOUT) flow/handoff.tcl 2>&1 \
	  | tee $(FINAL_LOGS)/handoff.log

$(HANDOFF)/ircr.lef: flow/abstract_obs.py $(FINAL_DIR)/ircr_abstract.lef
	$(PYTHON) flow/abstract_obs.py $(FINAL_DIR)/ircr_abstract.lef --out $@ $(CORRIDORS)

# The timing views read the functional constraints without set_driving_cell, which
# would count the driver of the clock ports into every arc.
$(MODEL_SDC_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(HANDOFF)/ircr_%.lib: flow/timing_model.tcl $(GDS_DB) $(HANDOFF)/ircr_%.spef $(addprefix $(MODEL_SDC_DIR)/,$(MODEL_SDC_FILES))
	MODE=func CORNER=$* FINAL_ODB=$(GDS_DB) HANDOFF_DIR=$(HANDOFF) MODEL_SDC=$(MODEL_SDC_DIR)/ircr_func.sdc \
	  $(LAYOUT) flow/timing_model.tcl 2>&1 | tee $(FINAL_LOGS)/timing_model_$*.log

$(TEST_VIEWS): $(HANDOFF)/ircr_%.lib: flow/timing_model.tcl $(GDS_DB) $(HANDOFF)/ircr_slow.spef $(HANDOFF)/ircr_fast.spef \
    $(addprefix $(MODEL_SDC_DIR)/,$(MODEL_SDC_FILES))
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) FINAL_ODB=$(GDS_DB) HANDOFF_DIR=$(HANDOFF) \
	  MODEL_SDC=$(MODEL_SDC_DIR)/ircr_$(firstword $(subst _, ,$*)).sdc \
	  $(LAYOUT) flow/timing_model.tcl 2>&1 | tee $(FINAL_LOGS)/timing_model_$*.log

# Timing reports of every mode, one corner a session, and the constraints of
# each mode as the timer writes them, with the port delays resolved
$(call handoff_timing,slow) $(HANDOFF)/ircr_timing_test_mode_slow.rpt $(HANDOFF_MODE_SDC) &: flow/handoff_timing.tcl $(CONSTRAINTS) $(GDS_DB) \
    $(HANDOFF)/ircr_slow.spef
	CORNER=slow FINAL_ODB=$(GDS_DB) HANDOFF_DIR=$(HANDOFF) $(LAYOUT) flow/handoff_timing.tcl 2>&1 \
	  | tee $(FINAL_LOGS)/handoff_timing_slow.log
	! grep -l '^ *source\b' $(HANDOFF_MODE_SDC)

$(call handoff_timing,fast) &: flow/handoff_timing.tcl $(CONSTRAINTS) $(GDS_DB) $(HANDOFF)/ircr_fast.spef
	CORNER=fast FINAL_ODB=$(GDS_DB) HANDOFF_DIR=$(HANDOFF) $(LAYOUT) flow/handoff_timing.tcl 2>&1 \
	  | tee $(FINAL_LOGS)/handoff_timing_fast.log

# Activity of the final netlist over the workload's peak window
ACTIVITY = $(FINAL_DIR)/activity

.PHONY: activity
activity: THREADS = 4

$(ACTIVITY)/peak.vcd: scripts/dump_activity.sh scripts/ircr_trace_tb.sv $(wildcard tb/*.sv) $(FINAL_NETLIST) $(CELL_MODELS)
	@mkdir -p $(FINAL_LOGS)
	THREADS=$(THREADS) bash scripts/dump_activity.sh $(FINAL_NETLIST) $(CELL_MODELS) $(ACTIVITY) peak 2>&1 \
	  | tee $(FINAL_LOGS)/activity.log

activity: $(ACTIVITY)/peak.vcd

# Power of a final layout over the workload's peak and idle windows, by group and by unit, at the
# typical corner. The layout tool reads the flops' clock-pin power differently from sign-off (run
# i1), so the estimate runs in OpenROAD, as sign-off's does, on the layout's DEF.
POWER_DIR = $(FINAL_DIR)/power

.PHONY: power-estimate
power-estimate: THREADS = 4
power-estimate: scripts/power_estimate.tcl scripts/power_units.py scripts/dump_activity.sh $(FINAL_NETLIST) $(GDS_DEF) \
    $(CELL_MODELS)
	@mkdir -p $(POWER_DIR)
	THREADS=$(THREADS) bash scripts/dump_activity.sh $(FINAL_NETLIST) $(CELL_MODELS) $(POWER_DIR)/activity peak idle 2>&1 \
	  | tee $(POWER_DIR)/activity.log
	for window in peak idle; do \
	  POWER_DEF=$(GDS_DEF) POWER_VCD=$(POWER_DIR)/activity/$$window.vcd POWER_OUT=$(POWER_DIR)/$$window \
	    $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/power_estimate.tcl > $(POWER_DIR)/$$window.log 2>&1 \
	    || { tail -n 5 $(POWER_DIR)/$$window.log; exit 1; }; \
	  $(PYTHON) scripts/power_units.py $(POWER_DIR)/$$window --out $(POWER_DIR)/$${window}_units.txt || exit 1; \
	done

# Static IR drop of each rail over that window
$(HANDOFF_IR) &: flow/ir_report.tcl $(SETTINGS) $(CONSTRAINTS) $(GDS_DB) $(ACTIVITY)/peak.vcd
	@mkdir -p $(FINAL_LOGS) $(HANDOFF)
	FINAL_ODB=$(GDS_DB) HANDOFF_DIR=$(HANDOFF) PEAK_VCD=$(ACTIVITY)/peak.vcd $(LAYOUT) flow/ir_report.tcl 2>&1 \
	  | tee $(FINAL_LOGS)/ir_report.log

# The hand-off's README, from its committed source
$(HANDOFF)/README.rst: flow/handoff_readme.rst $(HANDOFF_VIEWS)
	sed -e 's/@COMMIT@/$(HANDOFF_COMMIT)/' -e 's/@RUN@/$(HANDOFF_RUN)/' -e 's/@RELEASE@/$(HANDOFF_RELEASE)/' \
	  -e 's/@CLOCK@/$(HANDOFF_CLOCK)/' $< > $@

# The views of one layout; make handoff writes those of every build, with each build's manufacturing test
# patterns, fault list and coverage report
handoff-views: $(HANDOFF_VIEWS) $(HANDOFF)/README.rst
	ls -l $(HANDOFF_VIEWS) $(HANDOFF)/README.rst

handoff: handoff-views
	$(MAKE) --no-print-directory GRADE=drop_irq grade-handoff
	$(MAKE) --no-print-directory GRADE=130 grade-handoff
	$(MAKE) --no-print-directory GRADE=lp grade-handoff
	$(MAKE) --no-print-directory GRADE=compact grade-handoff
	$(MAKE) --no-print-directory GRADE=mem grade-handoff
	$(MAKE) --no-print-directory scan-handoff

# Fill coupling estimate
# The GDS's metal fill is drawn into a copy of the final layout as one grounded
# net, extracted as sign-off extracts, and the worst setup and hold ends are
# timed with and without it. The extraction runs in OpenROAD, whose result
# equals sign-off's, and the timing in the layout tool.
FILL_COUPLING = $(if $(GRADE),$(BUILD),build)/fill_coupling
.PHONY: fill-coupling
fill-coupling: THREADS = 4
fill-coupling: $(BUILD)/final.gds $(BUILD)/final.odb $(BUILD)/final.def
	rm -rf $(FILL_COUPLING)/without $(FILL_COUPLING)/with
	mkdir -p $(FILL_COUPLING)/logs
	cp $(BUILD)/final.gds $(BUILD)/final.odb $(BUILD)/final.def $(FILL_COUPLING)/
	$(GDS_PYTHON) scripts/fill_shapes.py $(FILL_COUPLING)/final.gds --out $(FILL_COUPLING)/fill_boxes.txt \
	  2>&1 | tee $(FILL_COUPLING)/logs/fill_shapes.log
	for state in without with; do \
	  boxes=none; if [ $$state = with ]; then boxes=$(FILL_COUPLING)/fill_boxes.txt; fi; \
	  FILL_BOXES=$$boxes FILL_SPEF=$(FILL_COUPLING)/$$state/extracted.spef LAYOUT_DEF=$(FILL_COUPLING)/final.def \
	    $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/fill_extract.tcl 2>&1 \
	    | tee $(FILL_COUPLING)/logs/extract_$$state.log || exit 1; \
	  for corner in slow fast; do \
	    FILL_CORNER=$$corner FILL_SPEF=$(FILL_COUPLING)/$$state/extracted.spef LAYOUT_DB=$(FILL_COUPLING)/final.odb \
	      $(LAYOUT) scripts/fill_coupling.tcl 2>&1 | tee $(FILL_COUPLING)/logs/timing_$${state}_$$corner.log || exit 1; \
	  done; \
	done
	$(PYTHON) scripts/fill_compare.py --without $(FILL_COUPLING)/without --with $(FILL_COUPLING)/with \
	  --out $(FILL_COUPLING)/fill_coupling.txt

# TopMetal2 spacing (TM2.bR) on the filled GDS, and once on drawn faults
check-tm2: $(FINAL_DIR)/final.gds
	@mkdir -p $(FINAL_LOGS)
	$(GDS_PYTHON) scripts/check_tm2_spacing.py $< $(CORRIDORS) --corridor-clearance $(TM2_CORRIDOR_CLEARANCE) \
	  2>&1 | tee $(FINAL_LOGS)/check_tm2.log

check-tm2-bad:
	$(GDS_PYTHON) tests/test_check_tm2_spacing.py

# Release 1.2's RTL and testbench changes, the dropped-zone interrupt, which every build applies
# first to its copy of the project. Up to release 1.7 (commit 32218e0) release 1.2 was a
# metal-only ECO on release 1.1's final database, made by the scripts in eco/drop_irq. They
# name nets and cells of that database, which the mended RTL of release 1.8 no longer gives,
# so release 1.2 is now laid out as a build (GRADE=drop_irq) and the scripts run only at that
# commit.
ECO_PATCHES = eco/drop_irq/rtl.patch eco/drop_irq/tb.patch
# The copy is made again when a file that it builds or runs changes, not for records and documents
PROJECT_FILES := $(shell find . \( -path ./build -o -path ./.git -o -path ./runs -o -path ./doc \) -prune -o -type f \
  ! -name '*.md' -print | sort)

# Port runs of the bench (doc/checks.rst), on a copy of a build's rtl/, tb/ and design.json with
# tests/port_faults.patch applied: $(call port_faults,SOURCE,FOLDER[,CLK PERIOD]), the period being
# design.json's by default. PORT_FAULTS_NETLIST runs them on that netlist in place of the RTL.
define port_faults
	rm -rf $(2)/src
	mkdir -p $(2)/src
	cp -r $(1)/rtl $(1)/tb $(1)/design.json $(2)/src
	patch -p1 -s --no-backup-if-mismatch -d $(2)/src < tests/port_faults.patch
	$(if $(3),PERIOD_NS=$(3) )bash tests/port_faults.sh $(2)/src $(2) $(PORT_FAULTS_NETLIST)
endef

.PHONY: port-faults port-faults-bad port-faults-netlists
port-faults:
	$(call port_faults,.,build/port_faults)

# The port runs on a copy of the RTL whose engine leaves the BIST clock gate closed in a core reset
# (tests/cases/bist_gate_closed_in_reset.patch); bist_status_resets must fail there
port-faults-bad:
	rm -rf build/port_faults_bad
	mkdir -p build/port_faults_bad/src
	cp -r rtl tb design.json build/port_faults_bad/src
	patch -p1 -s --no-backup-if-mismatch -d build/port_faults_bad/src < tests/cases/bist_gate_closed_in_reset.patch
	patch -p1 -s --no-backup-if-mismatch -d build/port_faults_bad/src < tests/port_faults.patch
	@bash tests/port_faults.sh build/port_faults_bad/src build/port_faults_bad > build/port_faults_bad/summary.log 2>&1; \
	cat build/port_faults_bad/summary.log; \
	if grep -q '^FAIL  bist_status_resets ' build/port_faults_bad/summary.log; then \
	  echo "port-faults-bad: bist_status_resets fails on the damaged RTL, as it must"; \
	else \
	  echo "FAIL port-faults-bad: bist_status_resets did not fail on the damaged RTL"; exit 1; \
	fi

# The port runs on every build's final netlist, which must exist; every build runs, and the last
# line counts them
PORT_FAULT_BUILDS = drop_irq 130 lp compact mem
port-faults-netlists: $(CELL_MODELS)
	@passed=0; failed=0; \
	if $(MAKE) --no-print-directory port-faults PORT_FAULTS_NETLIST=$(CURDIR)/build/ircr/final.v; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAIL port runs on build/ircr/final.v"; fi; \
	for grade in $(PORT_FAULT_BUILDS); do \
	  if $(MAKE) --no-print-directory GRADE=$$grade grade-port-faults \
	      PORT_FAULTS_NETLIST=$(CURDIR)/build/ircr_$$grade/final.v; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAIL port runs on build/ircr_$$grade/final.v"; fi; \
	done; \
	echo "port-faults-netlists: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Builds in release 1.1's outline and pins: release 1.2 (GRADE=drop_irq), the 130 MHz grade
# (release 1.3, GRADE=130) and the low-power build (release 1.4, GRADE=lp); the grade-*-*
# targets below set GRADE. The RTL is release 1.2's, patched as the ECO patches it and then by the build's own
# patches, in a copy of the project under the build folder, in which its testbench, hand-off
# views and our own checks run too; its layout runs this flow with the build's constraints
# and settings.
ifneq ($(GRADE),)
GRADE_PATCHES = $(ECO_PATCHES) $(GRADE_RTL_PATCHES)
GRADE_COPY = $(CURDIR)/$(BUILD)
GRADE_RUN ?= a local build
RELEASE_LEF = build/ircr/handoff/ircr.lef

.PHONY: grade-sources grade-views grade-build grade-handoff grade-own-checks grade-equivalence grade-dropin grade-dropin-bad grade-signoff \
  grade-function grade-power-estimate grade-own-checks-bad grade-ci-place grade-port-faults
grade-views grade-handoff grade-own-checks grade-own-checks-bad grade-dropin: THREADS = 4

$(STAMPS)/grade_sources.sha256: $(PROJECT_FILES) FORCE
	$(call stamp)

# The copy, and a hash of its RTL, which synthesis follows
$(GRADE_SRC)/rtl.sha256: $(STAMPS)/grade_sources.sha256
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(GRADE_SRC)
	for patch in $(GRADE_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || exit 1; done
	cd $(GRADE_SRC) && sha256sum rtl/*.v > rtl.sha256

grade-sources: $(GRADE_SRC)/rtl.sha256

# Layout, GDS, fill and the TopMetal2 check
grade-views: final fill
	$(MAKE) --no-print-directory check-tm2

# Everything that sign-off and the hand-off read
grade-build: grade-views grade-handoff

# Hand-off views, made in the copy, whose testbench gives the activity at the grade's clock
grade-handoff: grade-views grade-sources
	$(MAKE) -C $(GRADE_SRC) --no-print-directory handoff-views FINAL_DIR=$(GRADE_COPY) FILL_OPTIONS="$(FILL_OPTIONS)" \
	  FINAL_NETLIST=$(GRADE_COPY)/final.v HANDOFF_COMMIT="$(HANDOFF_COMMIT)" HANDOFF_RUN="$(GRADE_RUN)" \
	  HANDOFF_RELEASE="$(GRADE_RELEASE)" HANDOFF_CLOCK="$(GRADE_CLOCK)"

# Equivalence of the grade's stitched netlist with its RTL, in the copy, whose rtl/ is the grade's
grade-equivalence: $(BUILD)/3_2_scan_stitch.odb grade-sources
	cd $(GRADE_SRC) && bash tools/equivalence.sh $(GRADE_COPY)/3_2_scan_stitch.v $(GRADE_COPY)/stages \
	  $(GRADE_COPY)/equivalence 2>&1 | tee $(GRADE_COPY)/logs/equivalence.log

# Drop-in: the grade's abstract against release 1.1's
grade-dropin: grade-handoff
	$(PYTHON) scripts/check_dropin.py $(RELEASE_LEF) $(BUILD)/handoff/ircr.lef 2>&1 | tee $(BUILD)/own_checks_dropin.log

# The drop-in check on damaged copies of release 1.1's abstract, each of which it must fail
grade-dropin-bad:
	$(PYTHON) tests/test_check_dropin.py $(RELEASE_LEF) $(BUILD)/dropin_tests

# Our own checks on the grade's layout, run in the copy, with the four-state reset check
# on its netlist
grade-own-checks: grade-views grade-sources
	$(MAKE) -C $(GRADE_SRC) --no-print-directory own-checks OWN=$(GRADE_COPY)/own_checks \
	  FINAL_DB=$(GRADE_COPY)/final.odb FINAL_DEF=$(GRADE_COPY)/final.def FINAL_NETLIST=$(GRADE_COPY)/final.v \
	  STITCHED_NETLIST=$(GRADE_COPY)/3_2_scan_stitch.v \
	  RESET_X_FILES="$(GRADE_COPY)/final.v scripts/sg13g2_slgcp_1.v"

# Our own checks on damaged inputs, each of which must fail, run in the copy on the build's layout,
# after the checks themselves, since the power case damages their activity dumps
grade-own-checks-bad: grade-views grade-sources grade-own-checks
	$(MAKE) -C $(GRADE_SRC) --no-print-directory own-checks-bad OWN=$(GRADE_COPY)/own_checks \
	  FINAL_DB=$(GRADE_COPY)/final.odb FINAL_DEF=$(GRADE_COPY)/final.def FINAL_NETLIST=$(GRADE_COPY)/final.v \
	  STITCHED_NETLIST=$(GRADE_COPY)/3_2_scan_stitch.v

# Sign-off of the grade: the sign-off command on its configuration, then our own checks
grade-signoff: grade-views grade-handoff
	@status=0; \
	signoff run signoff/$(GRADE_NAME).toml --out build/signoff/$(GRADE_NAME) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	$(MAKE) --no-print-directory grade-equivalence || status=1; \
	$(MAKE) --no-print-directory grade-dropin || status=1; \
	$(MAKE) --no-print-directory grade-dropin-bad || status=1; \
	exit $$status

# Power of the build's layout, in the copy, whose testbench gives the activity at the build's clock
grade-power-estimate: grade-views grade-sources
	$(MAKE) -C $(GRADE_SRC) --no-print-directory power-estimate FINAL_DIR=$(GRADE_COPY) \
	  FINAL_NETLIST=$(GRADE_COPY)/final.v

# The flow through global placement and its checks, in CI, for a build with an outline of its own
grade-ci-place: grade-sources
	$(MAKE) --no-print-directory ci-place

# The scan enable's paths to the bank gates' test pins in capture, at the slow and fast corners, on the
# hand-off's extracted parasitics
.PHONY: grade-gate-test-paths
grade-gate-test-paths: grade-handoff
	@for corner in slow fast; do \
	  CORNER=$$corner LAYOUT_DB=$(BUILD)/final.odb SPEF=$(BUILD)/handoff/ircr_$$corner.spef \
	    $(LAYOUT) scripts/gate_test_paths.tcl 2>&1 | tee $(LOGS)/gate_test_paths_$$corner.log || exit 1; \
	done

# The grade's bench and design in CI
grade-function: grade-sources
	signoff run signoff/$(GRADE_NAME).toml --only lock,design,bench --out build/signoff-$(GRADE_NAME)-function \
	  -j $(THREADS)

# The port runs on the build's copy, at its clock
grade-port-faults: grade-sources
	$(call port_faults,$(GRADE_SRC),$(BUILD)/port_faults,$(CORE_PERIOD_NS))
endif

grade-drop_irq-%:
	$(MAKE) --no-print-directory GRADE=drop_irq grade-$*

grade-130-%:
	$(MAKE) --no-print-directory GRADE=130 grade-$*

grade-lp-%:
	$(MAKE) --no-print-directory GRADE=lp grade-$*

grade-compact-%:
	$(MAKE) --no-print-directory GRADE=compact grade-$*

grade-mem-%:
	$(MAKE) --no-print-directory GRADE=mem grade-$*

# The memory derivative's sign-off survivors, applied by hand to copies of its RTL, each of which its
# fault-injection testbench must fail, in its patched copy
.PHONY: mem-faults-survivors
mem-faults-survivors:
	$(MAKE) --no-print-directory GRADE=mem grade-sources
	@rm -rf build/ircr_mem/survivors
	@numbers=$$($(PYTHON) tests/mem_survivors.py build/ircr_mem/src/rtl $(CURDIR)/build/ircr_mem/survivors) || exit 1; \
	caught=0; missed=0; \
	for number in $$numbers; do \
	  if (cd build/ircr_mem/src && RTL_DIR=$(CURDIR)/build/ircr_mem/survivors/mutant_$$number/rtl bash tb/run_faults.sh rtl \
	      $(CURDIR)/build/ircr_mem/survivors/bench_$$number) > build/ircr_mem/survivors/mutant_$$number.log 2>&1; then \
	    missed=$$((missed + 1)); echo "FAIL  mutant $$number passed every run"; \
	  else caught=$$((caught + 1)); echo "pass  mutant $$number: $$(tail -n 1 build/ircr_mem/survivors/mutant_$$number.log)"; fi; \
	done; \
	echo "survivors: $$caught caught, $$missed missed"; \
	test $$missed -eq 0 && test $$caught -gt 0

# The low-power build's netlist against release 1.3's RTL, with every clock gate read as an enable,
# and module proofs in open tools of the gates that the equivalence check leaves undecided (run w3)
.PHONY: lp-gate-equivalence lp-gate-proofs
lp-gate-equivalence:
	$(MAKE) --no-print-directory grade-130-sources
	$(MAKE) --no-print-directory GRADE=lp synth
	THREADS=4 bash tools/equivalence_gates.sh build/ircr_130/src/rtl build/ircr_lp/1_synth.v \
	  build/ircr_lp/gates_equivalence 2>&1 | tee build/ircr_lp/logs/gates_equivalence.log

lp-gate-proofs:
	$(MAKE) --no-print-directory grade-130-sources grade-lp-sources
	bash formal/gates/run.sh build/ircr_130/src/rtl build/ircr_lp/src/rtl build/ircr_lp/gates_formal 2>&1 \
	  | tee build/ircr_lp/logs/gates_formal.log

# The compact derivative's stitched netlist against release 1.4's RTL, with the scan enable and
# test mode held low, in release 1.4's patched copy
.PHONY: compact-equivalence
compact-equivalence:
	$(MAKE) --no-print-directory grade-lp-sources
	$(MAKE) --no-print-directory GRADE=compact build/ircr_compact/3_2_scan_stitch.odb
	cd build/ircr_lp/src && bash tools/equivalence.sh $(CURDIR)/build/ircr_compact/3_2_scan_stitch.v \
	  $(CURDIR)/build/ircr_compact/stages $(CURDIR)/build/ircr_compact/equivalence_release_1_4 2>&1 \
	  | tee $(CURDIR)/build/ircr_compact/logs/equivalence_release_1_4.log

# The logic that only holds the registers behind each bank gate of the compact derivative, proved so
# by SMT (z3) on its final netlist, with the sign-off's power of each cell (run n3)
.PHONY: compact-hold-logic
compact-hold-logic:
	@test -f build/ircr_compact/final.v || { echo "FAIL no final netlist build/ircr_compact/final.v"; exit 1; }
	$(PYTHON) scripts/hold_logic.py --build build/ircr_compact --power build/signoff/ircr_compact/power/instances.tsv \
	  --cells-out build/ircr_compact/hold_logic_cells.txt --jobs 3 2>&1 | tee build/ircr_compact/logs/hold_logic.log

clean-layout:
	rm -rf $(BUILD)/2_* $(BUILD)/3_* $(BUILD)/4_* $(BUILD)/5_* $(BUILD)/final.* $(STAMPS)/floorplan.sha256 \
	  $(STAMPS)/scan_swap.sha256 $(STAMPS)/pdn.sha256 $(STAMPS)/global_place.sha256 $(STAMPS)/scan_stitch.sha256 \
	  $(STAMPS)/detail_place.sha256 $(STAMPS)/check_place.sha256 $(STAMPS)/cts.sha256 $(STAMPS)/hold.sha256 \
	  $(STAMPS)/decap_spares.sha256 $(STAMPS)/route.sha256

FORCE:

# Stuck-at pattern generator and fault simulator
ATPG_SOURCES = $(sort $(wildcard dft/atpg/*.cpp))
ATPG_HEADERS = $(sort $(wildcard dft/atpg/*.h))
ATPG_FLAGS = -std=c++17 -O2 -pthread -Wall -Wextra
# The cross-check's seen-to-fail build complements this cell's function
ATPG_DAMAGED_CELL ?= sg13g2_nand2_1

build/dft/atpg: $(ATPG_SOURCES) $(ATPG_HEADERS)
	@mkdir -p $(@D)
	g++ $(ATPG_FLAGS) -o $@ $(ATPG_SOURCES)

build/dft/atpg_damaged: $(ATPG_SOURCES) $(ATPG_HEADERS)
	@mkdir -p $(@D)
	g++ $(ATPG_FLAGS) -DDAMAGED_CELL='"$(ATPG_DAMAGED_CELL)"' -o $@ $(ATPG_SOURCES)

.PHONY: atpg atpg-damaged atpg-test
atpg: build/dft/atpg
atpg-damaged: build/dft/atpg_damaged

atpg-test: build/dft/atpg
	$(PYTHON) tests/test_atpg.py build/dft/atpg build/dft/atpg_test

# Manufacturing test of the six builds
# Each build's final netlist gives its patterns, fault list and coverage report in build/<build>/dft, with the
# test protocol of the design specification (Manufacturing test): test_mode, trst_n, tck, tms and tdi held, the
# resets high while the chains shift, inputs at 2 ns and strobes at 39 ns of a 40 ns cycle.
DFT_BUILDS = ircr ircr_drop_irq ircr_130 ircr_lp ircr_compact ircr_mem
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_MODELS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist
ATPG_THREADS ?= 4
ATPG_OPTIONS = --top ircr --liberty $(TYPICAL_LIB) \
  $(foreach model,$(SRAM_MODELS),--macro-liberty $(SRAM_LIB_DIR)/$(model)_typ_1p20V_25C.lib) \
  --clock clk --clock aclk --scan-enable scan_en --scan-in scan_in --scan-out scan_out \
  --hold test_mode=1 --hold trst_n=0 --hold tck=0 --hold tms=0 --hold tdi=0 \
  --shift-hold rst_n=1 --shift-hold aresetn=1 \
  --period 40 --clock-rise 0 --clock-fall 20 --input-time 2 --strobe-time 39 \
  --seed 1 --backtracks 1000 --threads $(ATPG_THREADS)
# The memory derivative's estimate macro
ATPG_MACROS_ircr_mem = --macro-liberty $(SRAM_LIB_DIR)/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib
# The compact derivative's two bank gates that the capture case saw loading least often
ATPG_CONES_ircr_compact = --cone 'u_regs.u_cg_settings.u_cell/GATE' \
  --cone 'u_resolver.u_engine.u_cg_settings.u_cell/GATE'
DFT_PATTERN_FILES = $(foreach build,$(DFT_BUILDS),build/$(build)/dft/patterns.stil)

# Redone when the netlist, the generator or its options change. These targets build no layout: a build whose
# final netlist is missing fails here.
$(foreach build,$(DFT_BUILDS),build/$(build)/dft/inputs.sha256): build/%/dft/inputs.sha256: build/dft/atpg FORCE
	@test -f build/$*/final.v || { echo "FAIL no final netlist build/$*/final.v: build the layouts first"; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum build/$*/final.v build/dft/atpg; echo "--build $* $(strip $(ATPG_OPTIONS) $(ATPG_MACROS_$*) $(ATPG_CONES_$*))"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DFT_PATTERN_FILES): build/%/dft/patterns.stil: build/%/dft/inputs.sha256
	rm -f $(@D)/patterns.stil $(@D)/faults.txt $(@D)/coverage.rpt $(@D)/summary.json
	build/dft/atpg --netlist build/$*/final.v --build $* $(ATPG_OPTIONS) $(ATPG_MACROS_$*) $(ATPG_CONES_$*) --out $(@D) \
	  > $(@D)/atpg.log 2>&1 \
	  || { tail -n 20 $(@D)/atpg.log; exit 1; }
	tail -n 4 $(@D)/atpg.log

.PHONY: scan-patterns
scan-patterns: $(DFT_PATTERN_FILES)

# Each build's patterns in the four-state simulator: every pattern played on its final netlist through the chains
# and ports, and a seeded sample of at least 200 detected and 200 undetected faults injected one at a time; then
# every fault that the generator calls redundant proved so again, independently, by SAT
DFT_JOBS ?= 3
DFT_SEED ?= 1
SCAN_TESTS = $(addprefix scan-test-,$(DFT_BUILDS))

.PHONY: scan-test $(SCAN_TESTS)
$(SCAN_TESTS): scan-test-%: build/%/dft/patterns.stil
	@mkdir -p build/$*/dft_check
	@rm -f build/$*/dft_check/verdict
	@status=0; \
	bash dft/run_patterns.sh build/$*/dft/patterns.stil build/$*/final.v build/$*/dft_check/patterns 2>&1 \
	  | tee build/$*/dft_check/patterns.log; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(PYTHON) dft/cross_check.py --netlist build/$*/final.v --stil build/$*/dft/patterns.stil \
	  --faults build/$*/dft/faults.txt --liberty $(DFT_LIBERTY) --out build/$*/dft_check/cross_check \
	  --seed $(DFT_SEED) --jobs $(DFT_JOBS) 2>&1 | tee build/$*/dft_check/cross_check.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(MAKE) --no-print-directory dft-redundant-check REDUNDANT_BUILD=$* REDUNDANT_SAMPLE=all \
	  REDUNDANT_OUT=build/$*/dft_check/redundant 2>&1 | tee build/$*/dft_check/redundant.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	if [ $$status -eq 0 ]; then echo pass > build/$*/dft_check/verdict; else echo fail > build/$*/dft_check/verdict; fi; \
	exit $$status

# The builds run side by side, DFT_BUILD_JOBS at a time, each with DFT_JOBS simulator runs
DFT_BUILD_JOBS ?= 1

# Every build runs even after one fails, and the last line counts them
scan-test: scan-patterns
	@rm -f $(foreach build,$(DFT_BUILDS),build/$(build)/dft_check/verdict)
	-@$(MAKE) --no-print-directory -k -j $(DFT_BUILD_JOBS) $(SCAN_TESTS)
	@passed=0; failed=0; \
	for build in $(DFT_BUILDS); do \
	  if [ "$$(cat build/$$build/dft_check/verdict 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAIL scan-test-$$build"; fi; \
	done; \
	echo "scan-test: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The patterns, fault list and coverage report join each build's hand-off views
.PHONY: scan-handoff
scan-handoff: scan-patterns
	@for build in $(DFT_BUILDS); do \
	  test -d build/$$build/handoff || { echo "FAIL no hand-off views in build/$$build/handoff"; exit 1; }; \
	  cp build/$$build/dft/patterns.stil build/$$build/handoff/ircr_patterns.stil; \
	  cp build/$$build/dft/faults.txt build/$$build/handoff/ircr_faults.txt; \
	  cp build/$$build/dft/coverage.rpt build/$$build/handoff/ircr_coverage.rpt; \
	  ls -l build/$$build/handoff/ircr_patterns.stil build/$$build/handoff/ircr_faults.txt \
	    build/$$build/handoff/ircr_coverage.rpt; \
	done

# Manufacturing test patterns in the four-state simulator
# DFT_NETLIST is a build's final netlist and DFT_PATTERNS the pattern generator's folder for it
# (patterns.stil and faults.txt). DFT_PATTERN_LIST (such as 0,17,40-42) runs those patterns alone.
DFT_NETLIST ?= $(FINAL_NETLIST)
DFT_PATTERNS ?= $(BUILD)/dft
DFT_CHECK ?= $(BUILD)/dft_check
DFT_PATTERN_LIST ?=
DFT_LIBERTY = $(TYPICAL_LIB)

.PHONY: dft-patterns dft-subset dft-cross-check dft-harness-test

dft-patterns:
	@mkdir -p $(DFT_CHECK)
	bash dft/run_patterns.sh $(DFT_PATTERNS)/patterns.stil $(DFT_NETLIST) $(DFT_CHECK)/patterns 2>&1 \
	  | tee $(DFT_CHECK)/patterns.log

dft-subset:
	@test -n "$(DFT_PATTERN_LIST)" || { echo "dft-subset needs DFT_PATTERN_LIST"; exit 1; }
	@mkdir -p $(DFT_CHECK)
	bash dft/run_patterns.sh $(DFT_PATTERNS)/patterns.stil $(DFT_NETLIST) $(DFT_CHECK)/subset "$(DFT_PATTERN_LIST)" 2>&1 \
	  | tee $(DFT_CHECK)/subset.log

dft-cross-check:
	@mkdir -p $(DFT_CHECK)
	$(PYTHON) dft/cross_check.py --netlist $(DFT_NETLIST) --stil $(DFT_PATTERNS)/patterns.stil \
	  --faults $(DFT_PATTERNS)/faults.txt --liberty $(DFT_LIBERTY) --out $(DFT_CHECK)/cross_check \
	  --seed $(DFT_SEED) --jobs $(DFT_JOBS) 2>&1 | tee $(DFT_CHECK)/cross_check.log

# The pattern run and the cross-check on the generator's small test netlist, each on good input and
# on damaged input: a copy of the STIL file with one expected bit flipped, and the patterns and fault
# list of the generator built with one cell's function complemented. The generator runs with the
# options of its own unit test.
dft-harness-test: build/dft/atpg build/dft/atpg_damaged
	$(PYTHON) tests/test_dft_harness.py --engine build/dft/atpg --damaged-engine build/dft/atpg_damaged \
	  --liberty $(DFT_LIBERTY) --out build/dft/harness_test --jobs $(DFT_JOBS)


# A seeded sample of one build's redundant faults, and of its detected ones as the side that must come out
# testable, each proved on the relaxed capture frame with Yosys and ABC. Point REDUNDANT_NETLIST and
# REDUNDANT_FAULTS elsewhere to check a copy.
REDUNDANT_BUILD ?= ircr_lp
REDUNDANT_NETLIST ?= build/$(REDUNDANT_BUILD)/final.v
REDUNDANT_FAULTS ?= build/$(REDUNDANT_BUILD)/dft/faults.txt
REDUNDANT_OUT ?= build/$(REDUNDANT_BUILD)/dft_check/redundant
REDUNDANT_SAMPLE ?= $(if $(filter ircr_compact,$(REDUNDANT_BUILD)),200,50)
# all: every redundant fault of the build
REDUNDANT_COUNT = $(if $(filter all,$(REDUNDANT_SAMPLE)),1000000,$(REDUNDANT_SAMPLE))
REDUNDANT_DETECTED ?= 20
REDUNDANT_JOBS ?= 3
REDUNDANT_TIMEOUT ?= 300

# The checker on the generator's small test netlist: every redundant fault confirmed, and a copy of the fault list
# with one detected fault relabelled redundant refuted
.PHONY: check-redundant-test
check-redundant-test: build/dft/atpg
	$(PYTHON) tests/test_check_redundant.py build/dft/atpg build/dft/check_redundant_test

.PHONY: dft-redundant-check
dft-redundant-check:
	@test -f $(REDUNDANT_NETLIST) || { echo "FAIL no netlist $(REDUNDANT_NETLIST)"; exit 1; }
	@test -f $(REDUNDANT_FAULTS) || { echo "FAIL no fault list $(REDUNDANT_FAULTS)"; exit 1; }
	$(PYTHON) dft/check_redundant.py --build $(REDUNDANT_BUILD) --netlist $(REDUNDANT_NETLIST) \
	  --faults $(REDUNDANT_FAULTS) --top ircr --liberty $(TYPICAL_LIB) --clock clk --clock aclk \
	  --scan-in scan_in --scan-out scan_out --scan-data-pin SCD \
	  $(foreach model,$(SRAM_MODELS),--macro-liberty $(SRAM_LIB_DIR)/$(model)_typ_1p20V_25C.lib) \
	  $(ATPG_MACROS_$(REDUNDANT_BUILD)) --redundant $(REDUNDANT_COUNT) --detected $(REDUNDANT_DETECTED) --seed $(DFT_SEED) \
	  --jobs $(REDUNDANT_JOBS) --timeout $(REDUNDANT_TIMEOUT) --out $(REDUNDANT_OUT)

# Estimates of two design changes on release 1.1's netlist: a test-mode bypass of the macros (their inputs
# observed and outputs controlled in capture), and every flop outside the chains put on a chain
.PHONY: scan-what-if
scan-what-if: build/dft/atpg
	@test -f build/ircr/final.v || { echo "FAIL no final netlist build/ircr/final.v: build the layouts first"; exit 1; }
	@for change in macro-bypass scan-all; do \
	  mkdir -p build/ircr/dft_what_if_$$change; \
	  build/dft/atpg --netlist build/ircr/final.v --build ircr $(ATPG_OPTIONS) --what-if $$change \
	    --out build/ircr/dft_what_if_$$change > build/ircr/dft_what_if_$$change/atpg.log 2>&1 \
	    || { tail -n 20 build/ircr/dft_what_if_$$change/atpg.log; exit 1; }; \
	  grep -iA6 "what-if\|what if" build/ircr/dft_what_if_$$change/coverage.rpt; \
	done
