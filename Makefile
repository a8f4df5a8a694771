# Gimhae-DMAP build: RTL to GDS on IHP SG13G2, with the sky130 synthesis reference
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

THREADS ?= 4
export THREADS

BUILD := build/dmap_100mhz
export BUILD_DIR := $(BUILD)
STAGE := scripts/stage.sh
SIGNOFF_CONFIG := signoff/dmap_100mhz.toml
SIGNOFF_JOBS ?= $(THREADS)
# --release for a release run, which compares its figures with runs/signoff.csv instead of
# writing them
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD := $(if $(findstring --release,$(SIGNOFF_FLAGS)),,--record)

include flow/synth.mk
include flow/pnr.mk
include flow/layout_checks.mk
include flow/handoff.mk

# own checks of the targets that signoff does not measure
.PHONY: own-checks latency four-state four-state-final scan-shift scan-shift-placed topmetal2 port-compare port-compare-final em-check spares frozen-start

own-checks: latency four-state four-state-final scan-shift topmetal2 port-compare-final kit-diff em-check spares \
	view-flat strict-antenna

# read-to-LLR latency of the RTL, limit 14 cycles
latency:
	tests/latency/run.sh

# no unknown control output after both resets, RTL and synthesized netlist (Icarus)
four-state: $(BUILD)/1_synth.v
	tests/four_state/run.sh

# the same on the final netlist, written from the final database
four-state-final: $(BUILD)/6_final.odb
	FINAL_ODB=$(BUILD)/6_final.odb tests/four_state/run.sh

# scan shift through all eight chains of the final database; chain lengths from the chain report
scan-shift: $(BUILD)/6_final.odb
	SCAN_ODB=$(BUILD)/6_final.odb tests/scan/run.sh

# the same on the placed database, for CI
scan-shift-placed: $(BUILD)/4_place.odb
	SCAN_ODB=$(BUILD)/4_place.odb tests/scan/run.sh

# no TopMetal2 in the block, and the kit's TM2.bR spacing measured on the final GDS
topmetal2: $(BUILD)/6_final.gds
	$(PYTHON_EXE) scripts/check_topmetal2.py $(BUILD)/6_final.gds

# IHP netlist against the sky130 reference netlist: same LLR beats on the same core_clk cycles
port-compare: $(BUILD)/1_synth.v build/reference/dmap_sky130.v
	tests/port/run.sh

# the same with the final netlist, written from the final database, as a second IHP side
port-compare-final: $(BUILD)/1_synth.v $(BUILD)/6_final.odb build/reference/dmap_sky130.v
	FINAL_ODB=$(BUILD)/6_final.odb tests/port/run.sh

# grid electromigration: the supply currents of the sign-off IR run against the kit's DC limits
TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
IR_DIR := build/signoff/dmap_100mhz/ir
em-check:
	@mkdir -p $(BUILD)/reports
	ODB=$(BUILD)/6_final.odb OUT=$(BUILD)/reports/em_geometry.tsv \
		openroad -exit -no_init -log $(BUILD)/logs/em_geometry.log scripts/em_geometry.tcl
	scripts/check_em.py --lef $(TECH_LEF) --geometry $(BUILD)/reports/em_geometry.tsv \
		VDD=$(IR_DIR)/VDD.current.csv VSS=$(IR_DIR)/VSS.current.csv | tee $(BUILD)/reports/em_check.rpt

# spare cells of the final database, as the placement stage left them
spares: $(BUILD)/4_place.odb $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/reports
	PLACE_ODB=$(BUILD)/4_place.odb FINAL_ODB=$(BUILD)/6_final.odb REPORT_DIR=$(BUILD)/reports \
		openroad -exit -no_init -log $(BUILD)/logs/spares.log scripts/check_spares.tcl

# start of the sign-off frozen check: pins and outline of a released final database
FROZEN_START := signoff/release_1_0.def
frozen-start:
	@test -n "$(RELEASE_ODB)" || { echo "frozen-start: set RELEASE_ODB to the release's 6_final.odb" >&2; exit 2; }
	scripts/frozen_start.py --odb $(RELEASE_ODB) --release "release 1.0" $(FROZEN_START)

.PHONY: all
all: final

# reference model self-test
.PHONY: model-check
model-check:
	python3 model/test_model.py
	python3 model/dmap_model.py tests/cases/window_two_pass

# testbench, coverage and mutants on the RTL
.PHONY: function
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# constraints and taps on the placed design
.PHONY: early
early: $(BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.odb -j $(THREADS) --out build/signoff/early

# the layout, the sign-off command and the own checks; outside CI
# The own checks run after a failing sign-off too, and either failure fails the target.
.PHONY: signoff
signoff: final views timing
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) --out build/signoff/dmap_100mhz || status=$$?; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# what CI runs on every landing, CI_JOBS targets side by side (each tool at THREADS), each
# target's output printed whole when it ends
CI_JOBS ?= 3
.PHONY: ci ci-checks
ci:
	$(MAKE) -j$(CI_JOBS) --output-sync=target ci-checks

ci-checks: model-check kit-diff latency function four-state place check-floorplan scan-shift-placed early

.PHONY: clean
clean:
	rm -rf build/dmap_100mhz build/reference build/stamps build/signoff build/handoff build/view_flat

# A reading: failing setup endpoints at the slow corner in mode func, sorted by cause, and those
# that pass by less than TIMING_MARGIN ns. TIMING_ODB and TIMING_SPEF read another database.
TIMING_ODB ?= $(BUILD)/4_place.odb
TIMING_SPEF ?=
TIMING_CLOCKS ?= $(if $(TIMING_SPEF),propagated,ideal)
TIMING_MARGIN ?= 0.5
TIMING_CLASSES_REPORT ?= $(BUILD)/reports/timing_classes.rpt
.PHONY: timing-classes
timing-classes:
	@mkdir -p $(BUILD)/logs
	env ODB=$(TIMING_ODB) SPEF=$(TIMING_SPEF) CLOCKS=$(TIMING_CLOCKS) MARGIN=$(TIMING_MARGIN) MODE=func \
		OUT=$(TIMING_CLASSES_REPORT) $(OPENROAD) -log $(BUILD)/logs/timing_classes.log scripts/timing_classes.tcl
