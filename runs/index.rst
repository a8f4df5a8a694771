Runs
====

Each row is one run of the flow on the full design. Timing is at the slow
corner (slow_1p08V_125C) with 5% OCV and the specification's uncertainty,
with ideal clocks and placement wire estimates unless the stage says
otherwise, and from extracted parasitics with propagated clocks for the
route runs. Hold is at the fast corner. Cells are standard cells without
the seven macros, and a final count leaves out fill.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells
     - record
   * - place-1
     - placement
     - -1.80
     - -70.4
     - 0.012
     - not run
     - not run
     - 45,118 synthesized
     - placement_timing.rst
   * - place-2
     - placement
     - -0.94
     - -24.2
     - not read
     - not run
     - not run
     - 45,171 synthesized
     - placement_timing.rst
   * - place-3
     - placement
     - -1.34
     - -62.4
     - not read
     - not run
     - not run
     - 46,920 synthesized
     - placement_timing.rst
   * - place-4
     - placement
     - -0.118
     - -0.27
     - -0.005
     - not run
     - not run
     - 57,491 placed
     - placement_timing.rst
   * - place-5
     - placement
     - -0.051
     - -0.075
     - -0.063
     - not run
     - not run
     - 57,638 placed
     - placement_timing.rst
   * - place-6
     - placement, trial global route
     - +1.109
     - 0
     - -0.104
     - 0
     - not run
     - 56,773 placed
     - placement_timing.rst
   * - route-1
     - GDS, trial on the place-6 database
     - +0.879
     - 0
     - +0.054
     - 0
     - 0 router
     - 58,336 final
     - routed_timing.rst
   * - route-2
     - GDS, trial on the place-6 database
     - +1.065
     - 0
     - +0.051
     - 0
     - 0 router
     - 58,360 final
     - routed_timing.rst
   * - route-3
     - GDS by ``make signoff`` (placement place-7)
     - +1.054
     - 0
     - +0.048
     - 0
     - 0 router, sign-off drc passed (main rules)
     - 60,015 final
     - routed_timing.rst, signoff.csv
   * - route-4
     - GDS by ``make signoff`` from an empty build folder (frozen outline,
       shared tie cells, router's antenna repair at the SRAMs)
     - +1.125
     - 0
     - +0.058
     - 0
     - 0 router, sign-off drc passed (main rules)
     - 53,567 final
     - route_4.rst, signoff.csv
   * - release-1.0
     - GDS by ``make signoff`` at the release bars, from an empty build
       folder (commit 7af9247)
     - +1.125
     - 0
     - +0.058
     - 0
     - 0 router, sign-off drc passed (main rules)
     - 53,567 final
     - release_1_0.rst
   * - route-5
     - sign-off by ``make signoff`` from an empty build folder (spares, one
       Liberty; commit 4ae930d), stopped before LVS and DRC ended
     - +0.946
     - 0
     - +0.075
     - 0
     - 0 router; sign-off grid failed and IR stopped (spare supply pins on
       no net)
     - 54,723 final
     - release_1_1.rst
   * - route-6
     - route-5's databases up to the ECO, then fanout split, final, views
       and ``make signoff`` with ``--record`` (commit 69b21cd)
     - +0.948
     - 0
     - +0.075
     - 0
     - 0 router, sign-off drc passed (main rules)
     - 54,725 final
     - release_1_1.rst, signoff.csv
   * - release-1.1
     - ``make signoff`` at the release bars from a clean checkout of commit
       ee660cd, with route-6's databases
     - +0.948
     - 0
     - +0.075
     - 0
     - 0 router, sign-off drc passed (main rules)
     - 54,725 final
     - release_1_1.rst
   * - rebuild-1.1
     - release 1.1's flow from an empty build folder in a clean clone of
       96df06a, to the final, view and timing stages; stopped at sign-off
     - not read
     - not read
     - not read
     - 0
     - not run
     - 54,725 final, the same DEF as route-6's
     - release_1_2.rst
   * - eco1-dev
     - ECO 1 on release-1.1's databases (a copy of its build folder), then
       the ECO level's sign-off (SIGNOFF FAIL on goals: 6 cells removed)
     - +0.927
     - 0
     - +0.075
     - 0
     - 0 router, sign-off drc passed (main rules)
     - 54,725 final
     - release_1_2.rst
   * - eco1-fix
     - ECO 1 again with the tie nets kept; frozen, goals, structure and
       equiv only (0 cells added, removed, resized or moved)
     - +1.038 (flow's reading)
     - 0
     - +0.054 (flow's reading)
     - 0
     - 0 router; the same GDS layers as eco1-dev
     - 54,725 final
     - release_1_2.rst
   * - eco1-reltrial
     - the ECO level's sign-off at the release bars on eco1-fix's layout in
       the development build (SIGNOFF PASS, 32 passed); a trial, not a
       release
     - +0.927
     - 0
     - +0.075
     - 0
     - 0 router, sign-off drc passed (main rules)
     - 54,725 final
     - release_1_2.rst
   * - record-1.2
     - ``make signoff`` with ``--record`` from an empty build folder in a
       clean clone of 11e6446: release 1.1's flow, ECO 1, both levels'
       sign-off (SIGNOFF PASS each) and own checks
     - +0.948 (dmap), +0.927 (dmap_eco1)
     - 0
     - +0.075
     - 0
     - 0 router, sign-off drc passed (main rules)
     - 54,725 final, the same DEFs as route-6's and eco1-fix's
     - release_1_2.rst, signoff.csv
   * - release-1.2
     - ``make signoff`` with ``--release`` from an empty build folder in a
       clean checkout of 01533d0: release 1.1's flow, ECO 1, both levels'
       sign-off at the release bars (SIGNOFF PASS each) and own checks, then
       ``make handoff``
     - +0.948 (dmap), +0.927 (dmap_eco1)
     - 0
     - +0.075
     - 0
     - 0 router, sign-off drc passed (main rules)
     - 54,725 final, the same DEFs as record-1.2's
     - release_1_2.rst
   * - reading-1.2-10ns
     - release-1.2's routed ECO database timed at 10.00 ns with its
       sign-off parasitics; a reading, no flow run
     - -0.392
     - -0.723
     - not read
     - not run
     - not run
     - 54,725 final
     - timing_10ns.rst
   * - place-100mhz
     - placement of release 2.0's sources at 10.00 ns with release 1.x's
       floorplan and settings, ``make place THREADS=4``
     - -0.109
     - -34.47
     - -0.105
     - not run
     - not run
     - 47,003 synthesized, 53,330 placed
     - timing_10ns.rst
   * - groute-100mhz
     - place-100mhz's database through the clock tree and global route,
       ``make groute THREADS=4``, release 1.x's settings
     - +0.002 (global-route estimate)
     - 0
     - +0.016
     - 0
     - not run
     - not read
     - timing_10ns.rst
   * - layout-2.0
     - ``make final THREADS=8`` on the release 2.0 sources with the cell
       input's core-reset mend, the ECO stage's parasitics on both paths and
       diodes in front of the SRAM inputs, from synthesis to GDS; the ECO
       stage took its repair path
     - +0.270
     - 0
     - +0.049
     - 0
     - 0 router
     - 47,014 synthesized, 56,261 final without fill
     - layout_2_0.rst
   * - signoff-2.0
     - ``make signoff THREADS=8 SIGNOFF_JOBS=8`` on layout-2.0: views,
       routed timing, sign-off on ``dmap_100mhz`` (SIGNOFF PASS, default
       bars) and the own checks, strict-antenna among them
     - +0.270
     - 0
     - +0.049
     - 0
     - 0 router, sign-off drc passed (main rules)
     - 56,261 final without fill
     - layout_2_0.rst, signoff.csv

Four records belong to no single run: planted_faults.rst shows each own check
failing once on a planted fault, handoff_reading.rst reads the hand-off views
of route-4 against its database, lef_antenna_reading.rst reads three pins of
the abstract with antenna figures against route-4's database, and
liberty_arcs.rst finds the cause of the high clock-to-output arcs and reads
every arc of the fixed views against route-4's routed timing.
view_inputs.rst records run view-inputs, which rebuilt only the views of the
development build (route-6 and eco1-fix databases) with input checks
measured at seven transitions, and the view against flat reading of both
levels at the slow and fast corners.

Mutant survivors of the bench, from the mutant check on the RTL and bench of
release 1.0. The default draw on release 2.0's sources, with ECO 1 and the
cell input's core-reset mend folded in and the bench at 10.00 ns, catches 29
of 30 and 19 of 20 in control logic, with the same two survivors, numbered
22 and 110 there (110 is release 1.0's 109, ``i_complete`` never reset;
``make function``, run in CI). Draws 2 and 3 were not drawn again on release
2.0's sources.

.. list-table::
   :header-rows: 1

   * - draw
     - caught overall
     - caught in control logic
     - survivors
   * - default
     - 29 of 30
     - 19 of 20
     - 22, 109
   * - 2 (``--seed 2``)
     - 29 of 30
     - 19 of 20
     - 5, 92
   * - 3 (``--seed 3``)
     - 30 of 30
     - 17 of 20
     - 96, 98, 108

No survivor changes a port in functional use, so none has a bench test. The
check's proofs of them stopped at their time limit without a result.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - why it survives
   * - 22
     - rtl/dmap_lane.sv, squarer partial sum bit 14 in lane 5
     - equivalent: the partial sum at that step is at most 2,545 for any
       distance, so bit 14 is never set
   * - 109
     - rtl/dmap_demap.sv, ``i_complete`` never reset
     - its input includes ``stage_valid[6]``, which the reset clears, so the
       first ``core_clk`` edge of any reset clears the flag too
   * - 5 (draw 2)
     - rtl/dmap_demap.sv, ``lane_dimension`` never reset
     - a core reset during the Q half of a cell can leave it at 1, but it
       only selects the half of the distribution flops that the lanes read,
       the lanes' clock stays gated off until the next cell, and that cell
       loads 0 on the same edge. Only ``scan_en`` at 1 opens the gate
       earlier, and ``scan_en`` is 0 in functional use.
   * - 92 (draw 2)
     - rtl/dmap_reset_sync.sv, ``first_stage`` of the cell reset
       synchronizer never reset
     - the cell reset is released one ``cell_clk`` edge early, but it only
       clears ``cell_ready``, and the cell side's group clear holds
       ``cell_ready`` low until the same edge through its own
       synchronizer. A cell reset shorter than one ``cell_clk`` period
       would show it.
   * - 96 (draw 3)
     - rtl/dmap_demap.sv, ``stage_step[5]`` never reset
     - it loads ``stage_step[4]``, which the reset clears, so it is zero from
       the first ``core_clk`` edge of the reset
   * - 98 (draw 3)
     - rtl/dmap_demap.sv, ``|stage_valid`` stuck at 1 in ``lanes_busy``
     - a clock-gate enable: the lanes and reducer then run between cells,
       and the next cell overwrites all they load before it is used
   * - 108 (draw 3)
     - rtl/dmap_sequencer.sv, ``cell_index`` never reset
     - a read needs ``active``, and the window start that sets ``active``
       loads ``cell_index`` with 0 on the same edge. Until then it drives
       only idle SRAM address pins and capture flops behind clock gates
       that only ``scan_en`` opens.

These reasons were checked by simulation, and for 92 also by a proof. The
side-by-side simulation in tests/survivors/ runs the original RTL and a copy
that holds each mutant on the same stimulus. Every output is compared at
every falling edge of either clock. Each mutant had eight runs of 6 ms, six
from a random start state and two from all ones. Those runs carried 287
resets (108 core, 119 cell and 60 both, half of them at exactly 150 ns, 60
core resets with the lanes busy or a beat offered) and 246,460 beats per
link. No output differed for any mutant, and none differed in two more runs
per mutant with ``test_mode`` at 1. The mutated flop held a value other than
its reset value at 93 core reset releases for 5, 179 cell reset releases for
92 and 168 core reset releases for 108. The runs can fail. With ``scan_en``
held at 1 and both copies started from the same state, 5 and 108 differed in
four runs out of four and the unmutated copy in none. With cell resets cut to
1 to 17 ns, 92 differed in one run out of two. 96, 98 and 109 differed under
neither condition.

For 92, an SBY model of the cell reset path (``dmap_reset_sync``, the
cell-side ``dmap_sync`` pair and ``cell_ready`` of each version) proves the
two ``cell_ready`` outputs equal with abc pdr when each cell reset lasts
nine ``cell_clk`` edges. Without that assumption, BMC finds a difference at
step 4.

The runs repeat with ``tests/survivors/build.sh``, then
``tests/survivors/campaign.sh`` (the functional, test-mode and short-reset
runs, which fail unless every functional and test-mode run is equivalent)
and ``tests/survivors/campaign_scan.sh``, with output in
``build/survivors/``; the proof is ``sby -f
tests/survivors/formal92/reset92.sby``. They are not part of CI.

Not run: no proof of 5, 96, 98, 108 or 109, and no simulation on netlists.
The reason for 96 holds only at 16 lanes, where ``stage_step[5]`` feeds no
other logic.
