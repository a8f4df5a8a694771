# Layout stages on IHP SG13G2: floorplan, power grid and placement

OPENROAD := openroad -exit -no_init -threads $(THREADS)
SESSION := flow/session.tcl flow/kit.tcl flow/kit_ihp.tcl
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

.PHONY: floorplan pdn place check-floorplan FORCE

floorplan: $(BUILD)/2_floorplan.odb

pdn: $(BUILD)/3_pdn.odb

place: $(BUILD)/4_place.odb

# each stage reruns when its scripts, the checkpoint before it or the constraints change
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v FORCE
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(STAGE) floorplan $@ flow/floorplan.tcl $(SESSION) $(BUILD)/1_synth.v $(CONSTRAINTS) -- \
		$(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb FORCE
	$(STAGE) pdn $@ flow/pdn.tcl $(SESSION) $(BUILD)/2_floorplan.odb $(CONSTRAINTS) -- \
		$(OPENROAD) -log $(BUILD)/logs/3_pdn.log flow/pdn.tcl

$(BUILD)/4_place.odb: $(BUILD)/3_pdn.odb FORCE
	$(STAGE) place $@ flow/place.tcl flow/scan_chains.tcl flow/fanout_tree.tcl flow/tie_share.tcl flow/layout_image.py $(SESSION) \
		$(BUILD)/3_pdn.odb $(CONSTRAINTS) -- \
		$(OPENROAD) -log $(BUILD)/logs/4_place.log flow/place.tcl

# floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# clock tree, routing, ECO, final database, GDS, hand-off views and timing by mode
# The stages read constraints/dmap.sdc in its mode flow; the timing target reads it in
# modes func and shift.
VIEW_CORNERS := slow typ fast
TIMING_MODES := func shift

.PHONY: cts groute route eco fanout final gds views timing
cts: $(BUILD)/5_cts.odb
groute: $(BUILD)/6_groute.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_eco.odb
fanout: $(BUILD)/6_fanout.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
gds: $(BUILD)/6_final.gds
views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/dmap_$(corner).lib) $(BUILD)/6_final.gds
timing: $(foreach mode,$(TIMING_MODES),$(BUILD)/reports/7_timing_$(mode).rpt)

$(BUILD)/5_cts.odb: $(BUILD)/4_place.odb FORCE
	@mkdir -p $(BUILD)/logs
	$(STAGE) cts $@ flow/cts.tcl flow/fanout_tree.tcl $(SESSION) $(BUILD)/4_place.odb $(CONSTRAINTS) -- \
		$(OPENROAD) -log $(BUILD)/logs/5_cts.log flow/cts.tcl

$(BUILD)/6_groute.odb: $(BUILD)/5_cts.odb FORCE
	$(STAGE) groute $@ flow/global_route.tcl flow/macro_diodes.tcl $(SESSION) $(BUILD)/5_cts.odb $(CONSTRAINTS) -- \
		$(OPENROAD) -log $(BUILD)/logs/6_groute.log flow/global_route.tcl

$(BUILD)/6_route.odb: $(BUILD)/6_groute.odb FORCE
	$(STAGE) route $@ flow/route.tcl $(SESSION) $(BUILD)/6_groute.odb $(CONSTRAINTS) -- \
		$(OPENROAD) -log $(BUILD)/logs/6_route.log flow/route.tcl

# The ECO round reads the parasitics that the route stage extracted.
$(BUILD)/6_eco.odb: $(BUILD)/6_route.odb FORCE
	$(STAGE) eco $@ flow/eco.tcl $(SESSION) $(BUILD)/6_route.odb $(BUILD)/6_route_slow.spef \
		$(BUILD)/6_route_fast.spef $(CONSTRAINTS) -- \
		$(OPENROAD) -log $(BUILD)/logs/6_eco.log flow/eco.tcl

# drivers that the diodes took over the fanout limit, split on the routed database
$(BUILD)/6_fanout.odb: $(BUILD)/6_eco.odb FORCE
	$(STAGE) fanout $@ flow/fanout_split.tcl $(SESSION) $(BUILD)/6_eco.odb $(BUILD)/6_eco_slow.spef \
		$(BUILD)/6_eco_fast.spef $(CONSTRAINTS) -- \
		$(OPENROAD) -log $(BUILD)/logs/6_fanout.log flow/fanout_split.tcl

$(BUILD)/6_final.odb: $(BUILD)/6_fanout.odb FORCE
	$(STAGE) final $@ flow/final.tcl $(SESSION) $(BUILD)/6_fanout.odb $(CONSTRAINTS) -- \
		$(OPENROAD) -log $(BUILD)/logs/6_final.log flow/final.tcl

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb FORCE
	$(STAGE) gds $@ flow/stream.py flow/kit.tcl flow/kit_ihp.tcl $(BUILD)/6_final.def -- \
		bash -c 'set -o pipefail; klayout -zz -r flow/stream.py -rd build_dir=$(BUILD) 2>&1 | tee $(BUILD)/logs/6_gds.log'

# One session for each corner: with several loaded, the fast view takes the slow clock-to-output.
# The corners share a scratch parasitics file, so they run one after another, as ECO 1's do.
$(BUILD)/views/dmap_typ.lib: $(BUILD)/views/dmap_slow.lib
$(BUILD)/views/dmap_fast.lib: $(BUILD)/views/dmap_typ.lib
$(BUILD)/views/dmap_%.lib: $(BUILD)/6_final.odb FORCE
	$(STAGE) views_$* $@ flow/views.tcl $(SESSION) $(BUILD)/6_final.odb $(CONSTRAINTS) -- \
		env CORNER=$* $(OPENROAD) -log $(BUILD)/logs/6_views_$*.log flow/views.tcl

$(BUILD)/reports/7_timing_%.rpt: $(BUILD)/6_final.odb FORCE
	$(STAGE) timing_$* $@ flow/timing.tcl $(SESSION) $(BUILD)/6_final.odb $(CONSTRAINTS) -- \
		env MODE=$* $(OPENROAD) -log $(BUILD)/logs/7_timing_$*.log flow/timing.tcl

FORCE:
