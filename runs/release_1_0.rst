Release run release-1.0
=======================

The release run is ``make signoff THREADS=8 SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--release`` in a fresh clone with an empty build folder. It
started at 11:33 on commit ad2af19. The flow ran from synthesis to the
timing stage in 1 hour 25 minutes, and then the sign-off command stopped at
once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

because the Makefile passed ``--record`` together with ``--release``. That
attempt was stopped. Commit 7af9247 leaves ``--record`` out of a release
run and changes nothing else, so the same clone was fast-forwarded to it
and ``make signoff`` was started again with the same settings. Every flow
stage reported ``up to date`` (the stamps hold the content of each stage's
inputs), and the sign-off command and the own checks ran on the databases
of the first attempt.

The flow's figures equal route-4's at every stage, from placement
(setup +1.210 ns, 1,423 tie cells) to the routed database (setup +1.126 ns,
hold +0.033 ns before the ECO, 0 router violations). Route-4 ran commit
23f454b; the release commit gathers the kit settings into per-kit files,
adds the bench's stall and test-mode checks and the hand-off target.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3449 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dmap: 30 passed; not applicable: frozen, rebuilt, levels, faults

report.json holds ``"release": true``. Every figure of the report equals
route-4's except the bench's branch coverage, which rose from 99.4% to 100%
with the release commit's stall and test-mode checks, and the bench's run
time. The record check compared the figures with runs/signoff.csv, written
by route-4, and passed. The DRC check ran the kit's main rules only, as the
release bars do for a design of over 10,000 cells.

Own checks
----------

::

    latency: PASS (16200 beats a link, latency 13 to 13 cycles, limit 14, and the same at every wrapper port with the IHP and the sky130 wrappers)
    four-state: PASS (RTL and netlist)
    four-state: PASS (final netlist of build/dmap/6_final.odb)
    scan-shift: PASS (build/dmap/6_final.odb, 8 chains, 490 to 699 flops, 256 bits compared on each)
    topmetal2: PASS (no TopMetal2 shape, 0 TM2.bR violations)
    port-compare: PASS (final netlist of build/dmap/6_final.odb, synthesized netlist build/dmap/1_synth.v, reference build/reference/dmap_sky130.v)
    KIT DIFF PASS
    EM PASS: worst ratio 0.1871 of the DC limit (VDD (2735.08, 1255.70) to (2735.23, 1254.33), 0.0299 mA on 0.16 um)

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - synthesis, floorplan, grid
     - 1 min 38 s
   * - placement
     - 6 min 13 s
   * - clock tree
     - 5 min 20 s
   * - global route
     - 5 min 38 s
   * - detailed route
     - 43 min 50 s
   * - ECO
     - 12 min 55 s
   * - final, views, timing
     - 10 min 30 s
   * - sign-off command at the release bars
     - 58 minutes (its longest check, drc, 57)
