# Hand-off views for the chip's top level, from the final database and the view stage
# Included after flow/pnr.mk, whose stages these rules read.

HANDOFF_DIR ?= build/handoff
HANDOFF_BUILD ?= $(BUILD)
HANDOFF_SPARES ?= spares
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_FILES := dmap.odb dmap.gds dmap.lef dmap.v dmap_pg.v dmap_edec_pins.txt dmap_spares.txt \
	$(foreach corner,$(HANDOFF_CORNERS),dmap_$(corner).lib dmap_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),dmap_$(mode).sdc)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/views/dmap_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/views/dmap_$(corner).spef)

.PHONY: handoff integration-tables

# fails on any file missing or empty, and on a clock-to-output arc off the routed delay
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	$(MAKE) liberty-arcs
	scripts/handoff_manifest.sh $(HANDOFF_DIR) $(HANDOFF_FILES)

# database and layout as the final stage wrote them
$(HANDOFF_DIR)/dmap.odb: $(HANDOFF_BUILD)/6_final.odb FORCE
	$(STAGE) handoff_odb $@ $< -- cp $< $@

$(HANDOFF_DIR)/dmap.gds: $(HANDOFF_BUILD)/6_final.gds FORCE
	$(STAGE) handoff_gds $@ $< -- cp $< $@

# The final stage's abstract, with each signal pin's antenna figures read from the final
# database and the two clock pins marked USE CLOCK.
$(HANDOFF_DIR)/dmap.lef: $(HANDOFF_BUILD)/6_final.odb FORCE
	$(STAGE) handoff_lef $@ scripts/lef_antenna.py $(HANDOFF_BUILD)/6_final.odb $(HANDOFF_BUILD)/views/dmap.lef -- \
		$(OPENROAD) -python scripts/lef_antenna.py --odb $(HANDOFF_BUILD)/6_final.odb --abstract $(HANDOFF_BUILD)/views/dmap.lef \
		--clock core_clk --clock cell_clk --output $@

# every spare cell, from the spare check of the final database
$(HANDOFF_DIR)/dmap_spares.txt: $(HANDOFF_SPARES)
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_BUILD)/reports/spares.txt $@

# Liberty and SPEF of a corner, which the view stage writes in a session of that corner alone
$(HANDOFF_DIR)/dmap_%.lib: $(HANDOFF_BUILD)/views/dmap_%.lib FORCE
	$(STAGE) handoff_lib_$* $@ $< -- cp $< $@

$(HANDOFF_DIR)/dmap_%.spef: $(HANDOFF_BUILD)/views/dmap_%.lib FORCE
	$(STAGE) handoff_spef_$* $@ $(HANDOFF_BUILD)/views/dmap_$*.spef -- cp $(HANDOFF_BUILD)/views/dmap_$*.spef $@

# netlists with and without supply pins, and the enhanced link's pin order
$(HANDOFF_DIR)/dmap.v $(HANDOFF_DIR)/dmap_pg.v $(HANDOFF_DIR)/dmap_edec_pins.txt &: $(HANDOFF_BUILD)/6_final.odb FORCE
	@mkdir -p $(HANDOFF_DIR)/logs
	$(STAGE) handoff_netlist $(HANDOFF_DIR)/dmap_pg.v flow/handoff_netlist.tcl $(SESSION) $(HANDOFF_BUILD)/6_final.odb \
		$(HANDOFF_BUILD)/reports/edec_pin_order.txt -- \
		env BUILD_DIR=$(HANDOFF_BUILD) HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) -log $(HANDOFF_DIR)/logs/handoff_netlist.log flow/handoff_netlist.tcl

# constraints of one mode, read with every corner's parasitics
$(HANDOFF_DIR)/dmap_%.sdc: $(HANDOFF_BUILD)/6_final.odb $(HANDOFF_LIBS) FORCE
	@mkdir -p $(HANDOFF_DIR)/logs
	$(STAGE) handoff_sdc_$* $@ flow/handoff_sdc.tcl $(SESSION) $(HANDOFF_BUILD)/6_final.odb $(HANDOFF_SPEFS) $(CONSTRAINTS) -- \
		env BUILD_DIR=$(HANDOFF_BUILD) MODE=$* HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) -log $(HANDOFF_DIR)/logs/handoff_sdc_$*.log flow/handoff_sdc.tcl

# Pin, supply and scan tables of doc/integration.rst, from the floorplan and scan reports and the
# hand-off abstract. HANDOFF_RUN names the run that the tables then cite.
integration-tables: $(HANDOFF_DIR)/dmap.lef
	@test -n "$(HANDOFF_RUN)" || { echo "integration-tables: set HANDOFF_RUN, e.g. HANDOFF_RUN=route-3" >&2; exit 2; }
	python3 scripts/integration_tables.py --run $(HANDOFF_RUN) --lef $(HANDOFF_DIR)/dmap.lef \
		--pin-order $(HANDOFF_BUILD)/reports/edec_pin_order.txt --chains $(HANDOFF_BUILD)/reports/scan_chains.txt doc/integration.rst

# Clock-to-output arcs of each corner's view against the routed database, at every load index
LIBERTY_ARCS := $(foreach corner,$(HANDOFF_CORNERS),liberty-arcs-$(corner))
.PHONY: liberty-arcs $(LIBERTY_ARCS)
liberty-arcs: $(LIBERTY_ARCS)

$(LIBERTY_ARCS): liberty-arcs-%: $(HANDOFF_BUILD)/views/dmap_%.lib
	@mkdir -p $(HANDOFF_BUILD)/logs
	env BUILD_DIR=$(HANDOFF_BUILD) CORNER=$* LIBERTY=$< SPEF=$(HANDOFF_BUILD)/views/dmap_$*.spef \
		$(OPENROAD) -log $(HANDOFF_BUILD)/logs/liberty_arcs_$*.log scripts/read_liberty_arcs.tcl
