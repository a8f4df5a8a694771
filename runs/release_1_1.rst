Release 1.1: runs route-5, route-6 and release-1.1
==================================================

Release 1.1 adds spare cells to the base layers, synthesizes with the
platform's Liberty that every later stage reads, writes the abstract with
antenna figures and clock pins, and measures the Liberty views'
clock-to-output tables on the routed database. The RTL, the outline and
the pins are those of release 1.0. Three runs made it.

Route-5: the whole flow from an empty build folder
--------------------------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=10`` (with ``--record``) ran in a
fresh clone of commit 4ae930d from 17:50. The netlist changed with the
library, so every stage ran.

.. list-table::
   :header-rows: 1

   * - stage
     - route-4
     - route-5
   * - synthesized cells
     - 46,833
     - 46,834
   * - placement: spares, tie cells
     - none, 1,423
     - 818 (10,389.3 um2, farthest logic cell 144.5 um from a cluster), 1,766
   * - placement setup (slow)
     - +1.210 ns
     - +0.722 ns
   * - after the tree: setup, hold
     - +0.825 ns, +0.052 ns
     - +0.508 ns, +0.051 ns
   * - global route: setup, overflow
     - +0.528 ns, 0
     - +0.381 ns, 0
   * - routed: setup, hold, router violations
     - +1.126 ns, +0.033 ns, 0
     - +0.951 ns, +0.076 ns, 0
   * - after the ECO: setup, hold
     - +1.127 ns, +0.056 ns
     - +0.946 ns, +0.075 ns

The placement's worst path runs from ``edec_llr_ready`` through a
``nand2_1`` that drives 118 fF. The routed setup came out 0.18 ns below
route-4's, and that path was not followed further, since the slack stays
positive at every stage. Detailed routing took 2,700 s and the ECO
1,625 s.

The ECO left two drivers over the library's fanout limit of 8 in the flow's
own report, both by antenna diodes added after its last electrical repair::

    clkbuf_leaf_111_core_clk_regs/X           8     12     -4 (VIOLATED)
    fanout15735/X                             8      9        (VIOLATED)

The first drives six registers of ``u_read_select`` above the core priors,
a dummy load and five diodes, the second four registers and five diodes.

The sign-off command then failed on the spares' supplies::

    FAIL  grid         6 of 7 items passed, 859 s
            fail pins: 1636 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_g004_inv_2_0/VDD, ...
    ERROR ir           0 of 1 items passed, 764 s
            error run: the current of spare_g004_inv_2_0, spare_g003_mux2_1_0, spare_g003_a21o_1_0 and 815 more cannot be counted, since their supply pins are on no supply net

``global_connect`` leaves ``dont_touch`` cells out, and every spare was
``dont_touch`` by the global route stage, where the flow joins supply pins.
Every other check that ended passed, frozen, equiv, rtl, structure,
crossings, electrical, slack, routing, antenna and macros among them. The
sign-off electrical check passed with the two drivers above, so it does not
count diode pins as the flow's report does. The run was stopped at 20:14,
before its LVS and DRC checks ended, to free the cores for route-6.

Fixes
-----

- The final stage lifts ``dont_touch`` for one ``global_connect`` call and
  fails if any supply pin stays open (commit 69b21cd). On route-5's
  database it joined all 818 spares.
- A fanout stage between the ECO and the final stage clones a driver that
  diodes took over the limit beside itself and splits its loads by place
  (commit 1b09d59). On route-5's ECO database it split both drivers (6 and
  6, 5 and 4 loads), the router ended with no violation and slack moved by
  at most 4 ps.

Neither fix changes a stage before the ECO, so route-6 reused route-5's
databases up to the ECO.

Route-6: the fixes on route-5's databases, with ``--record``
------------------------------------------------------------

A fresh clone of commit 69b21cd got a copy of route-5's build folder, and
``make signoff THREADS=8 SIGNOFF_JOBS=10`` ran in it from 20:01. The stamps
hold each stage's inputs by content, so synthesis to the ECO were up to
date and the fanout, final, view and timing stages ran (633 s, 69 s, about
180 s a corner, 221 s)::

    drivers over the fanout limit of 8 before: 2
    clkbuf_leaf_111_core_clk_regs/X: 12 loads, clkbuf_leaf_111_core_clk_regs_split_1 takes 6
    fanout15735/X: 9 loads, fanout15735_split_1 takes 4
    after      setup  slow  WNS    0.950 ns  TNS      0.000 ns
    after      hold   fast  WNS    0.075 ns  TNS      0.000 ns
    drivers over the fanout limit after: 0
    final: supply pins of 818 dont_touch cells joined

The sign-off command passed every check it ran and wrote runs/signoff.csv::

    PASS  frozen       3 of 3 items passed, 255 s
    PASS  grid         7 of 7 items passed, 626 s
    PASS  ir           2 of 2 items passed, 1490 s
    PASS  lvs          11 of 11 items passed, 2381 s
    PASS  drc          3 of 3 items passed, 3149 s
    SIGNOFF PASS dmap: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check had no lock beside that clone. Every own check passed::

    latency: PASS (16200 beats a link, latency 13 to 13 cycles, limit 14, and the same at every wrapper port with the IHP and the sky130 wrappers)
    four-state: PASS (final netlist of build/dmap/6_final.odb)
    scan-shift: PASS (build/dmap/6_final.odb, 8 chains, 490 to 699 flops, 256 bits compared on each)
    topmetal2: PASS (no TopMetal2 shape, 0 TM2.bR violations)
    port-compare: PASS (final netlist of build/dmap/6_final.odb, synthesized netlist build/dmap/1_synth.v, reference build/reference/dmap_sky130.v)
    KIT DIFF PASS
    EM PASS: worst ratio 0.2018 of the DC limit (VSS (1301.56, 1228.50) to (1301.61, 1227.99), 0.0323 mA on 0.16 um)
    spares: PASS (818 spares as placed, outputs open, inputs tied)

.. list-table::
   :header-rows: 1

   * - figure
     - route-4 (release 1.0)
     - route-6 (release 1.1)
   * - cells without fill
     - 53,567
     - 54,725
   * - spares, tie cells, antenna diodes
     - none, 1,423, 114
     - 818, 1,766, 72
   * - cell area, utilization
     - 830,912 um2, 52.9%
     - 843,491 um2, 53.0%
   * - setup, slow, func / shift
     - +1.125 / +6.295 ns
     - +0.948 / +5.834 ns
   * - hold, fast, both modes
     - +0.058 ns
     - +0.075 ns
   * - power (typical, sign-off workload)
     - 55.25 mW
     - 55.46 mW
   * - IR drop, VDD / VSS
     - 0.066% / 0.098%
     - 0.076% / 0.088%
   * - electromigration, worst ratio
     - 0.187
     - 0.202
   * - wire length
     - 3,032,936 um
     - 3,083,706 um

Release-1.1: the release run
----------------------------

Commit ee660cd adds route-6's record to commit 69b21cd and changes nothing
else. A clean checkout of it, beside the lock, got a copy of route-6's
build folder, and ``make signoff THREADS=8 SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--release`` ran in it from 21:22. Every flow stage reported
``up to date``, so the sign-off command and the own checks ran on route-6's
databases::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 184 s
    PASS  drc          3 of 3 items passed, 2910 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dmap: 31 passed; not applicable: rebuilt, levels, faults

report.json holds ``"release": true``, and its main figures equal route-6's
(54,725 cells, setup +0.948 ns, hold +0.075 ns, 55.46 mW). The record check
compared them with runs/signoff.csv. The DRC check ran the kit's main rules
only, as the release bars do for a design of over 10,000 cells.

Every own check that followed passed::

    latency: PASS (16200 beats a link, latency 13 to 13 cycles, limit 14, and the same at every wrapper port with the IHP and the sky130 wrappers)
    four-state: PASS (RTL and netlist)
    four-state: PASS (final netlist of build/dmap/6_final.odb)
    scan-shift: PASS (build/dmap/6_final.odb, 8 chains, 490 to 699 flops, 256 bits compared on each)
    topmetal2: PASS (no TopMetal2 shape, 0 TM2.bR violations)
    port-compare: PASS (final netlist of build/dmap/6_final.odb, synthesized netlist build/dmap/1_synth.v, reference build/reference/dmap_sky130.v)
    KIT DIFF PASS
    EM PASS: worst ratio 0.2018 of the DC limit (VSS (1301.56, 1228.50) to (1301.61, 1227.99), 0.0323 mA on 0.16 um)
    spares: PASS (818 spares as placed, outputs open, inputs tied)

The run ended at 22:27, 65 minutes after it started.

Hand-off
--------

``make handoff THREADS=8`` built the set from the same databases, in the
same checkout at commit 69b21cd just before the release run (the release
commit adds only the record): 15 files, the abstract with antenna figures on all 183 signal pins, and
``liberty-arcs`` passing at every corner::

    liberty-arcs slow: pass worst delay difference -0.01 ps at 0.30000 pF (edec_llr_data[23] rise), limit 5.0 ps
    liberty-arcs typ: pass worst delay difference +0.01 ps at 0.30000 pF (scan_out[5] rise), limit 5.0 ps
    liberty-arcs fast: pass worst delay difference -0.01 ps at 0.30000 pF (scan_out[0] fall), limit 5.0 ps

A first attempt at ``THREADS=4`` on the copied build folder reran the
floorplan, grid and placement stages, because the stage stamps hold each
command line and with it the thread count. It was stopped, and the copy was
taken again from route-6.

Not run
-------

The kit's extra DRC rules and density rules were not run on release 1.1.
The strict antenna deck was not run on its GDS. The placement's worst path
(``edec_llr_ready`` through a ``nand2_1`` driving 118 fF) was not followed
further.
