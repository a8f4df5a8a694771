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

Two records belong to no single run: planted_faults.rst shows each own check
failing once on a planted fault, and handoff_reading.rst reads the hand-off
views of route-4 against its database.

Mutant survivors of the bench, from the mutant check on the RTL of place-5
with the bench of the sweep run (default draw: 29 of 30 caught overall and
19 of 20 in control logic; draws 2 and 3: 29 and 30 of 30, 18 and 17 of
20):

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
     - rtl/dmap_demap.sv, reset of the I-complete flag
     - no port behaviour depends on it: after a reset, the first LLR beat
       needs a new cell, which reloads the registers that the flag enables
       one cycle before its push
   * - 107 (draw 2)
     - rtl/dmap_sequencer.sv, ``gap[1]`` stuck at 1 on its hold input
     - caught since the bench's stall checks: doc/interface.rst now states
       when a held-back read is issued, and the backpressure run times the
       first beat after each stall (caught by test=vectors)
   * - 103 (draw 3)
     - rtl/dmap_reset_sync.sv, ``reset_in_n`` inverted in the test-mode
       bypass of the core reset synchronizer
     - caught since the bench's test-mode check at the end of reset_core,
       which shows each reset port reaching its domain directly (caught by
       test=reset_core,seed=5)

With those checks, draw 2 catches 19 of 20 in control logic and draw 3
catches 17 of 20. The default draw is unchanged (29 of 30, 19 of 20).
Survivors of draws 2 and 3 that were not worked on: 5 (``lane_dimension``
never reset) and 92 (``first_stage`` of the cell reset synchronizer never
reset) in draw 2, and 96 (``stage_step`` never reset), 98 (``|stage_valid``
stuck at 1 in ``lanes_busy``) and 108 (``cell_index`` never reset) in
draw 3.
