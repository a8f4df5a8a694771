# Synthesis: the IHP netlist, the sky130 reference and the comparison of the kits' RTL

SYNTH_RTL := $(sort $(wildcard rtl/*.sv rtl/ihp/*.sv))
REFERENCE_RTL := $(sort $(wildcard rtl/*.sv rtl/sky130/*.sv))
DESIGN_JSON := $(wildcard design.json)

.PHONY: synth reference kit-diff FORCE

synth: $(BUILD)/1_synth.v

reference: build/reference/dmap_sky130.v

# scripts/stage.sh reruns a stage only when the content of its inputs changes
$(BUILD)/1_synth.v: FORCE
	@mkdir -p $(BUILD)/logs
	$(STAGE) synth $@ flow/synth.tcl flow/cell_summary.tcl flow/kit.tcl flow/kit_ihp.tcl $(DESIGN_JSON) $(SYNTH_RTL) -- \
		yosys -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl

build/reference/dmap_sky130.v: FORCE
	@mkdir -p build/reference/logs
	$(STAGE) reference $@ flow/reference.tcl flow/cell_summary.tcl flow/kit.tcl flow/kit_sky130.tcl $(DESIGN_JSON) $(REFERENCE_RTL) -- \
		yosys -q -l build/reference/logs/synth.log -c flow/reference.tcl

kit-diff:
	scripts/kit_diff.py

FORCE:
