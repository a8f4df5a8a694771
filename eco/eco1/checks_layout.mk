# Layout checks of ECO 1 against release 1.1: masks, the view against flat timing, strict antennas
# They read the finished files and build nothing, so they run after eco1-layout and never
# touch the release's folder.

.PHONY: mask-diff net-diff clock-diff view-flat view-flat-dmap strict-antenna

# Only metal and vias may differ from release 1.1's GDS.
MASK_DIFF_REFERENCE ?= $(BUILD)/6_final.gds
MASK_DIFF_CHANGED ?= $(ECO1)/6_final.gds
MASK_DIFF_REPORT ?= $(ECO1)/reports/mask_diff.rpt
# The comparison takes one to four threads.
MASK_DIFF_THREADS ?= $(if $(filter 1 2 3 4,$(THREADS)),$(THREADS),4)
mask-diff:
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(MASK_DIFF_REFERENCE) $(MASK_DIFF_CHANGED) \
		--report $(MASK_DIFF_REPORT) --threads $(MASK_DIFF_THREADS)

# A reading: the nets whose routing differs from release 1.1's final DEF, by kind (clock nets,
# the ECO's own nets, others). NET_DIFF_NEAR="X Y R" also names those within R um of a point.
NET_DIFF_REPORT ?= $(ECO1)/reports/net_diff.rpt
net-diff:
	@mkdir -p $(dir $(NET_DIFF_REPORT))
	python3 scripts/def_net_diff.py $(BUILD)/6_final.def $(ECO1)/6_final.def --list \
		$(if $(NET_DIFF_NEAR),--near $(NET_DIFF_NEAR)) > $(NET_DIFF_REPORT)
	head -1 $(NET_DIFF_REPORT)

# A reading: every register's and SRAM's clock latency in the ECO against release 1.1, at the
# slow and fast corners, from each level's view parasitics in the functional mode.
CLOCK_DIFF_REPORT ?= $(ECO1)/reports/clock_diff.rpt
clock-diff:
	@mkdir -p $(ECO1)/clock_diff
	for level in $(BUILD) $(ECO1); do \
		env BUILD_DIR=$$level OUT=$(ECO1)/clock_diff/$$(basename $$level).tsv THREADS=1 \
			$(OPENROAD) -log $(ECO1)/clock_diff/$$(basename $$level).log scripts/clock_pin_dump.tcl || exit 1; \
	done
	python3 scripts/clock_pin_diff.py $(ECO1)/clock_diff/$(notdir $(BUILD)).tsv \
		$(ECO1)/clock_diff/$(notdir $(ECO1)).tsv > $(CLOCK_DIFF_REPORT)
	grep -v '^      ' $(CLOCK_DIFF_REPORT)

# Slacks at three ports of a test top at the slow and fast corners, with the block's view and
# flat. view-flat reads the ECO's views, view-flat-dmap release 1.1's (or BLOCK_DIR's).
BLOCK_DIR ?= $(ECO1)
view-flat:
	BLOCK_DIR=$(BLOCK_DIR) tests/view_flat/run.sh
view-flat-dmap:
	BLOCK_DIR=$(BUILD) tests/view_flat/run.sh

# The kit's antenna deck, tightened as the sign-off help for ihp-sg13g2 gives it, in a run-time
# copy. The help's sed line must change exactly four lines of the kit's deck, or the run would
# not be the strict one. The help warns that a run can take over half an hour.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_ANTENNA_GDS ?= $(ECO1)/6_final.gds
STRICT_ANTENNA_TOP ?= dmap
STRICT_ANTENNA_DIR ?= $(ECO1)/strict_antenna
STRICT_ANTENNA_REPORT ?= $(ECO1)/reports/strict_antenna.rpt
strict-antenna:
	@test -f $(STRICT_ANTENNA_GDS) || { echo "strict-antenna: FAIL (missing $(STRICT_ANTENNA_GDS))"; exit 1; }
	@mkdir -p $(STRICT_ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc \
		> $(STRICT_ANTENNA_DIR)/antenna_strict.drc
	@changed=$$(diff $(ANTENNA_DECKS)/antenna.drc $(STRICT_ANTENNA_DIR)/antenna_strict.drc | grep -c '^>' || true); \
		test "$$changed" -eq 4 || { echo "strict-antenna: FAIL (the sed line changed $$changed lines of the kit's deck, not 4)"; exit 1; }
	rm -f $(STRICT_ANTENNA_DIR)/antenna_strict.lyrdb
	@# The deck writes a relative report path under the GDS's folder, so both paths are absolute.
	timeout 3h klayout -b -r $(STRICT_ANTENNA_DIR)/antenna_strict.drc -rd input=$(abspath $(STRICT_ANTENNA_GDS)) \
		-rd topcell=$(STRICT_ANTENNA_TOP) -rd report=$(abspath $(STRICT_ANTENNA_DIR))/antenna_strict.lyrdb \
		-rd threads=$(THREADS) > $(STRICT_ANTENNA_DIR)/antenna_strict.log 2>&1 \
		|| { echo "strict-antenna: FAIL (klayout stopped, see $(STRICT_ANTENNA_DIR)/antenna_strict.log)"; exit 1; }
	$(PYTHON_EXE) scripts/antenna_markers.py $(STRICT_ANTENNA_DIR)/antenna_strict.lyrdb \
		--top $(STRICT_ANTENNA_TOP) --report $(STRICT_ANTENNA_REPORT)
