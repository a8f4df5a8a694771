# Layout checks that read the finished files and build nothing

.PHONY: mask-diff view-flat strict-antenna

# Only metal and vias may differ between a release's GDS and a metal-only ECO's.
MASK_DIFF_REFERENCE ?=
MASK_DIFF_CHANGED ?= $(BUILD)/6_final.gds
MASK_DIFF_REPORT ?= $(BUILD)/reports/mask_diff.rpt
# The comparison takes one to four threads.
MASK_DIFF_THREADS ?= $(if $(filter 1 2 3 4,$(THREADS)),$(THREADS),4)
mask-diff:
	@test -n "$(MASK_DIFF_REFERENCE)" || { echo "mask-diff: set MASK_DIFF_REFERENCE to the release's GDS" >&2; exit 2; }
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(MASK_DIFF_REFERENCE) $(MASK_DIFF_CHANGED) \
		--report $(MASK_DIFF_REPORT) --threads $(MASK_DIFF_THREADS)

# Slacks at three ports of a test top at the slow and fast corners, with the block's views and
# flat (BLOCK_DIR reads another level's folder).
BLOCK_DIR ?= $(BUILD)
view-flat:
	BLOCK_DIR=$(BLOCK_DIR) tests/view_flat/run.sh

# The kit's antenna deck, tightened as the sign-off help for ihp-sg13g2 gives it, in a run-time
# copy. The help's sed line must change exactly four lines of the kit's deck, or the run would
# not be the strict one. The help warns that a run can take over half an hour.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_ANTENNA_GDS ?= $(BUILD)/6_final.gds
STRICT_ANTENNA_TOP ?= dmap
STRICT_ANTENNA_DIR ?= $(BUILD)/strict_antenna
STRICT_ANTENNA_REPORT ?= $(BUILD)/reports/strict_antenna.rpt
strict-antenna:
	@test -f $(STRICT_ANTENNA_GDS) || { echo "strict-antenna: FAIL (missing $(STRICT_ANTENNA_GDS))"; exit 1; }
	@mkdir -p $(STRICT_ANTENNA_DIR) $(dir $(STRICT_ANTENNA_REPORT))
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
