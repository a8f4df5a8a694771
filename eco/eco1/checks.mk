# Own checks of ECO 1, as own-checks runs them on release 1.1, on the level's sources and layout
# Every check writes to its own folder under build/dmap_eco1, so the release's results stay.

ECO1_FINAL := $(ECO1)/6_final
ECO1_USED_SPARES := $(ECO1)/reports/eco1_spares_used.txt
ECO1_IR_DIR := build/signoff/dmap_eco1/ir

.PHONY: own-checks-eco1 latency-eco1 four-state-eco1 four-state-final-eco1 scan-shift-eco1 topmetal2-eco1 \
	port-compare-eco1 port-compare-final-eco1 kit-diff-eco1 em-check-eco1 spares-eco1

own-checks-eco1: latency-eco1 four-state-eco1 four-state-final-eco1 scan-shift-eco1 topmetal2-eco1 \
	port-compare-final-eco1 kit-diff-eco1 em-check-eco1 spares-eco1 view-flat

# read-to-LLR latency of the patched RTL
latency-eco1: $(ECO1)/design.json
	SOURCE_ROOT=$(ECO1_SOURCE) LATENCY_OUT=$(ECO1)/latency tests/latency/run.sh

# four-state run of the patched RTL and its synthesized netlist
four-state-eco1: $(ECO1)/1_synth.v
	SOURCE_ROOT=$(ECO1_SOURCE) BUILD_DIR=$(ECO1) FOUR_STATE_OUT=$(ECO1)/four_state tests/four_state/run.sh

four-state-final-eco1: $(ECO1_FINAL).odb $(ECO1)/design.json
	SOURCE_ROOT=$(ECO1_SOURCE) FINAL_ODB=$(ECO1_FINAL).odb FOUR_STATE_OUT=$(ECO1)/four_state \
		tests/four_state/run.sh

# The ECO keeps the release's chains, so their lengths come from the release's chain report.
scan-shift-eco1: $(ECO1_FINAL).odb
	SCAN_ODB=$(ECO1_FINAL).odb SCAN_REPORT=$(BUILD)/reports/scan_chains.txt SCAN_OUT=$(ECO1)/scan \
		tests/scan/run.sh

topmetal2-eco1: $(ECO1_FINAL).gds
	$(PYTHON_EXE) scripts/check_topmetal2.py $(ECO1_FINAL).gds

# port result 1: the patched netlists against the sky130 reference from the patched RTL
port-compare-eco1: $(ECO1)/1_synth.v $(ECO1)/reference/dmap_sky130.v
	SOURCE_ROOT=$(ECO1_SOURCE) BUILD_DIR=$(ECO1) REFERENCE_DIR=$(ECO1)/reference PORT_OUT=$(ECO1)/port \
		tests/port/run.sh

port-compare-final-eco1: $(ECO1)/1_synth.v $(ECO1_FINAL).odb $(ECO1)/reference/dmap_sky130.v
	SOURCE_ROOT=$(ECO1_SOURCE) BUILD_DIR=$(ECO1) REFERENCE_DIR=$(ECO1)/reference PORT_OUT=$(ECO1)/port \
		FINAL_ODB=$(ECO1_FINAL).odb tests/port/run.sh

# port result 2 on the patched copy
kit-diff-eco1: $(ECO1)/design.json
	scripts/kit_diff.py $(ECO1_SOURCE)

# grid electromigration with the currents of the level's own sign-off IR run
em-check-eco1: $(ECO1_FINAL).odb
	@mkdir -p $(ECO1)/reports $(ECO1)/logs
	ODB=$(ECO1_FINAL).odb OUT=$(ECO1)/reports/em_geometry.tsv \
		openroad -exit -no_init -log $(ECO1)/logs/em_geometry.log scripts/em_geometry.tcl
	scripts/check_em.py --lef $(TECH_LEF) --geometry $(ECO1)/reports/em_geometry.tsv \
		VDD=$(ECO1_IR_DIR)/VDD.current.csv VSS=$(ECO1_IR_DIR)/VSS.current.csv | tee $(ECO1)/reports/em_check.rpt

# spares against the placement: the used ones wired in, every other one as the release left it
spares-eco1: $(BUILD)/4_place.odb $(ECO1_FINAL).odb
	@mkdir -p $(ECO1)/reports $(ECO1)/logs
	PLACE_ODB=$(BUILD)/4_place.odb FINAL_ODB=$(ECO1_FINAL).odb REPORT_DIR=$(ECO1)/reports \
		USED_SPARES=$(ECO1_USED_SPARES) \
		openroad -exit -no_init -log $(ECO1)/logs/spares.log scripts/check_spares.tcl
