Release 2.0 at 100 MHz, runs layout-2.0 and signoff-2.0
=========================================================

Run layout-2.0 laid out release 2.0's sources once, from synthesis to GDS,
with ``core_clk`` at 10.00 ns: the cell input that keeps the beats taken
before the cell side sees a core reset, the ECO stage that passes its
parasitics on from either path, and an antenna diode in front of each SRAM
input that logic drives. Run signoff-2.0 made the views, the routed timing,
the sign-off run on level ``dmap_100mhz`` and the own checks on that layout.

Commands
--------

``make final THREADS=8`` in a build folder that this session made new, so
that every stage ran from its sources at 8 threads. Two earlier starts of
the same command were stopped in synthesis or placement to change sources
(design.json back to its committed text, and a comment in
rtl/dmap_demap.sv). The floorplan and grid stages of those starts stayed,
because the netlist that synthesis wrote again had the same content. The
flow inputs of the run are those of commit c6bdbfc: each stage's stamp
matches them, and ``make final`` on that commit reports every stage up to
date.

Then ``make signoff THREADS=8 SIGNOFF_JOBS=8``. A first sign-off run of that
command passed every check that it reached, up to and including ``slack``,
and failed ``slack`` only on the pending row for setup at 10.00 ns, under
which nothing failed any more. That run was stopped, the row removed, and
the command run again; its report and runs/signoff.csv are the second run's.

Stages
------

Wall times at 8 threads, from the stages' run-time report:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement
     - about 12 minutes
     - 47,014 synthesized cells (46,418 logic cells, buffers and ties aside)
   * - clock tree
     - 338 s
     - 
   * - global route
     - 294 s
     - 961 SRAM input diodes placed (1,039 tie-cell pins and 14 clock pins
       left out); 0 overflow; setup -0.272 ns before repair and +0.012 ns
       after, hold -0.060 ns at the fast corner after repair, on the
       global-route estimate
   * - detailed route
     - 1,217 s
     - 0 router violations, 0 antenna violations; extracted: setup
       +0.270 ns at the slow corner, hold +0.047 ns at the fast corner
   * - ECO
     - 512 s
     - repair path (below)
   * - fanout split
     - 54 s
     - no driver over the fanout limit of 8; no split
   * - final and GDS
     - 50 s and about 1 minute
     - 56,261 cells without fill, 1,072 of them antenna diodes (961 at the
       SRAM inputs)

The ECO stage took its repair path. The routed database met setup and
hold at both corners, but the electrical report listed 13 violations: 4
SRAM mask inputs (``A_BM``) of the window memories at a slew of 0.65 to
0.66 ns against 0.60 ns, and 9 drivers over the fanout limit of 8 (up to
15), each counting the route stage's antenna diodes as loads. One buffer
was upsized for slew and one repair round added 16 cells and routed 30 nets
again. After the ECO's own extraction: setup +0.270 ns, hold +0.049 ns at
the fast corner, and 0 electrical violations. The early exit that copies the
route stage's parasitics did not run in this layout.

Sign-off
--------

``SIGNOFF PASS dmap_100mhz: 31 passed; not applicable: rebuilt, levels,
record`` (default bars, not ``--release``). The figures, from the run's
report:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, mode ``func``, slow / typical / fast corner
     - +0.270 / +1.123 / +1.540 ns
   * - setup WNS, mode ``shift``, slow / typical / fast corner
     - +4.858 / +6.919 / +8.101 ns
   * - hold WNS, both modes, slow / typical / fast corner
     - +0.175 / +0.100 / +0.049 ns
   * - worst setup path, slow corner
     - ``u_demap/lane[12].metric_lane/metric[8]`` to
       ``u_demap/reducer/level[3].group[1].best_out[2][13]``
   * - east link, typical and fast corners' worst setup
     - ``edec_llr_ready`` to the enhanced queue's head clock gate, +1.123
       and +1.540 ns
   * - clock latency (``core_clk``, slow), skew, port skew, slew
     - 2.392 ns, 0.332 ns, 0.197 ns, 81.7 ps
   * - static IR drop, worst rail
     - 0.087% on VDD, 0.081% on VSS (feed over all 47 TopMetal1 pin shapes
       of each rail)
   * - power, workload run, typical corner
     - 62.82 mW (internal 45.05, switching 17.75, leakage 0.02; clock
       15.98, macros 13.68)
   * - electrical
     - 0 pins over at every corner; worst slew ``A_DIN[14]`` of
       ``u_window_1_low`` at 0.580 ns against 0.595 ns
   * - routing
     - 3,127,901 um on Metal2 to Metal5, 366,520 vias, no wire above
       Metal5, 0 opens, shorts or violations
   * - DRC, LVS, antenna
     - 0 markers on the main rules (the kit's extra and density rules not
       run); LVS clean over 1,013,407 instances and 55,747 nets; 0 nets
       over an antenna rule
   * - mutants (default draw)
     - 29 of 30, and 19 of 20 in control logic; survivors 22 and 110
   * - bench and gate simulation
     - 12 runs pass on RTL; each passes on the synthesized and final
       netlists from three random starts and from all ones;
       ``window_cycles`` 131,736

Own checks
----------

The kit's tightened antenna deck ran twice on this run's GDS: once by hand
while the sign-off run was made (``make strict-antenna THREADS=4
STRICT_ANTENNA_DIR=...``, 37 minutes), and once among the own checks of
``make signoff``. The first gave::

    rule              markers  worst ratio  standing  failing
    (no marker)

    strict-antenna: PASS 0 markers on 0 gates, all Ant.b at a ratio of 220 or less

Release 1.1's and 1.2's GDS gave 12 marked SRAM input gates at ratios of
202.0 to 227.0 (runs/release_1_2.rst); with the diodes in front of the SRAM
inputs, this GDS gives none.

The own checks of ``make signoff``, in the order that make ran them::

    latency: PASS (16200 beats a link, latency 13 to 13 cycles, limit 14, and the same at every wrapper port with the IHP and the sky130 wrappers)
    four-state: PASS (RTL and netlist)
    four-state: PASS (final netlist of build/dmap_100mhz/6_final.odb)
    scan-shift: PASS (build/dmap_100mhz/6_final.odb, 8 chains, 490 to 699 flops, 256 bits compared on each)
    topmetal2: PASS (no TopMetal2 shape, 0 TM2.bR violations)
    port-compare: PASS (final netlist of build/dmap_100mhz/6_final.odb, synthesized netlist build/dmap_100mhz/1_synth.v, reference build/reference/dmap_sky130.v)
    KIT DIFF PASS
    EM PASS: worst ratio 0.1718 of the DC limit (VSS (2050.20, 1440.54) to (2050.35, 1440.18), 0.0275 mA on 0.16 um)
    spares: PASS (808 spares as placed, outputs open, inputs tied)
    view-flat: PASS every slack within 5.0 ps (worst 1.0 ps)
    strict-antenna: PASS 0 markers on 0 gates, all Ant.b at a ratio of 220 or less

``make signoff`` ended without an error from make (the sign-off command and
every own check passed). The own checks took 52 minutes, 44 of them in
strict-antenna at 8 threads; the whole command took 1 hour 42 minutes.

Not run
-------

- ``--release`` bars, a clean checkout and ``make handoff``: this is not a
  release run, and release 2.0's hand-off set was not built.
- The kit's extra DRC rules and density rules, as for release 1.x.
