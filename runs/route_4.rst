Run route-4: frozen outline, shared tie cells, antenna repair at the SRAMs
==========================================================================

Route-4 is one ``make signoff THREADS=8 SIGNOFF_JOBS=10`` from an empty
build folder, in a fresh clone of commit 23f454b. Before the sign-off command
started, the clone took the own-check commits 6b4530d (electromigration),
dd37d48 and 929766f (IHP against sky130 comparison on the final netlist)
and 7e2f9c8 (TopMetal2 spacing), which change no stage input, so the stage
stamps show no rerun. It started at 09:10 and the sign-off command gave its
verdict at 11:23; the own checks ran after it.

What changed from route-3:

- The floorplan stage takes the frozen core and die as fixed sizes and
  checks that the cells fit the rows at the placement density
  (``floorplan: cells 725510 um2 in rows of 4295416 um2, density 0.169
  against the placement's 0.50``).
- Tie loads share tie cells after global placement, at most eight to a cell
  inside a 40 um tile (doc/plan.rst, Tie cells).
- The 1,384 diodes that route-3 placed by hand at the SRAM pins are gone.
  The router's repair placed what its check asked for.

Tool lines
----------

::

    share_ties: sg13g2_tiehi, 5190 loads on 1235 cells
    share_ties: sg13g2_tielo, 1129 loads on 188 cells
    share_ties: 6327 tie cells before, 1423 after
    global route:  [INFO GRT-0015] Inserted 43 diodes.  ...  Inserted 12 diodes.  Found 0 antenna violations.
    route:         [INFO ANT-0002] Found 33 net violations.  (then 4, 1, 1 after three repair rounds)
    eco:           [INFO ANT-0002] Found 0 net violations.
    SIGNOFF PASS dmap: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check was not applicable because the clone had no lock beside it.
In the working copy, ``signoff run signoff/dmap.toml --only lock`` gave
``PASS lock 2 of 2 items passed``, and the ``goals`` check of route-4
passed both goals, the die area among them.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage of route-4
     - setup slow (ns)
     - hold fast (ns)
     - hold slow (ns)
     - wall time
   * - synthesis, floorplan, grid
     -
     -
     -
     - 1 min 41 s
   * - placement, ideal clocks
     - +1.210
     - -0.104
     - -0.327
     - 8 min
   * - clock tree, repaired
     - +0.825
     - +0.052
     - +0.194
     - 6 min 27 s
   * - global route, repaired (no overflow)
     - +0.528
     - -0.009
     - +0.242
     - 5 min 1 s
   * - detailed route, 0 router violations
     - +1.126
     - +0.033
     - +0.162
     - 37 min
   * - ECO (8 electrical misses before, 0 after)
     - +1.127
     - +0.056
     - +0.195
     - 8 min 52 s
   * - mode func, flow's timing stage
     - +1.126
     - +0.059
     - +0.196
     - 1 min 40 s
   * - mode shift (40 ns), flow's timing stage
     - +6.295
     - +0.059
     - +0.196
     - 1 min 40 s
   * - sign-off slack check
     - +1.125 (func), +6.295 (shift)
     - +0.058
     - +0.196
     - sign-off run 59 min, drc 52 of them

Against route-3
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - route-4
   * - cells without fill
     - 60,008
     - 53,567
   * - tie cells
     - 6,327
     - 1,423
   * - antenna diodes
     - 1,475
     - 114
   * - cell area (um2)
     - 876,105
     - 830,912
   * - utilization, routed
     - 53.5%
     - 52.9%
   * - setup, func, slow (ns)
     - +1.054
     - +1.125
   * - setup, shift, slow (ns)
     - +6.064
     - +6.295
   * - hold, fast (ns)
     - +0.048
     - +0.058
   * - global-route setup, repaired (ns)
     - +0.111
     - +0.528
   * - wire length (m)
     - 3.03
     - 3.03
   * - power, sign-off workload, typical (mW)
     - 55.45
     - 55.25
   * - IR drop, sign-off (VDD, VSS)
     - 0.064%, 0.115%
     - 0.066%, 0.098%
   * - IR drop, placement estimate, three feeds a strap (VDD, VSS)
     - 1.56%, 1.75%
     - 1.56%, 1.76%
   * - clock pin slew, typical (ps)
     - 80.6
     - 76.1
   * - detailed route, ECO (wall time at 4 and 8 threads)
     - 68 min, 68 min
     - 37 min, 9 min

Route-3 and route-4 ran at 4 and 8 threads, so their times do not compare
one to one. Most of the ECO's time in route-3 went to three antenna rounds
of the router; route-4's ECO found no antenna violation and needed none.

Antennas at the SRAM pins
-------------------------

The kit's SRAM abstracts give every input pin an antenna gate area
(0.20085 um2 on Metal2) and every output pin a diffusion area (0.988 um2),
so the router's check and the sign-off antenna check both judge nets that
cross an SRAM's edge. To see the sign-off check fail on them, the diodes
that route-3 had placed by hand were disconnected from a copy of route-3's
final database, and the antenna check alone was run on that copy with a
configuration that named it (``signoff run <copy of signoff/dmap.toml with
files.odb on the copy> --only antenna``)::

    FAIL  antenna      0 of 1 items passed, 145 s
            fail nets: 27 nets break an antenna rule: net12870 on Metal2 at
            u_prior_enh_high.u_macro/A_DIN[38] (ratio 331.27, at most 200.00), ...

So no run-time copy of the SRAM abstracts was needed, and no 'tool:' row.
Route-4's own antenna repair then placed 55 diodes at global route, 59 in the
route stage's rounds, and the sign-off antenna check passed.

The tightened copy of the kit's antenna deck (from the sign-off command's
closing notes) was run once by hand on route-4's GDS (38 minutes). It marks
eight gates inside u_prior_enh_low and u_window_0_low, by their address
pins, at cumulative ratios of 200.96 to 209.73 against 200, counted once for
each metal layer (48 markers). Those notes allow up to 220 on that deck, so
they were left. On route-3 the same deck marked nothing.

Grid electromigration
---------------------

The electromigration check (``make em-check``) read the sign-off IR run's
per-segment currents, which include the SRAMs' own power (macro_power_mw,
12.09 mW), at the typical corner, with each rail fed over its 47 TopMetal1
pin shapes::

    layer             limit  segments    worst  place
    Metal1         1 mA/um     729066   0.1057  VSS (2654.93, 646.38) to (2656.61, 646.38), 0.0465 mA on 0.44 um
    Metal1         1 mA/um      46538   0.1871  VDD (2735.08, 1255.70) to (2735.23, 1254.33), 0.0299 mA on 0.16 um  (inside cell pins, at the layer's minimum width)
    Via1         0.4 mA/cut     15046   0.0295  VSS (2655.08, 646.38), 0.0472 mA in 4 cuts over 1 branches
    Via2         0.4 mA/cut     15046   0.0295  VSS (2655.08, 646.38), 0.0472 mA in 4 cuts over 1 branches
    Via3         0.4 mA/cut     15046   0.0295  VSS (2655.08, 646.38), 0.0472 mA in 4 cuts over 1 branches
    Metal4         2 mA/um       7288   0.0365  VDD (2297.84, 143.64) to (2297.84, 179.57), 0.2050 mA on 2.81 um
    Via4         0.4 mA/cut     22402   0.0295  VSS (2653.82, 646.38), 0.0472 mA in 4 cuts over 1 branches
    Metal5         2 mA/um      24029   0.0705  VDD (2290.92, 143.22) to (2297.84, 143.64), 0.3102 mA on 2.20 um
    TopVia1      1.4 mA/cut     32661   0.0231  VDD (3115.08, 1846.12), 0.1617 mA in 10 cuts over 2 branches
    TopMetal1     15 mA/um      20459   0.0000  VDD (265.08, 516.12) to (265.08, 521.22), 0.0000 mA on 5.00 um
    EM PASS: worst ratio 0.1871 of the DC limit (VDD (2735.08, 1255.70) to (2735.23, 1254.33), 0.0299 mA on 0.16 um)

Kit extra DRC rules
-------------------

One run of the drc check with the kit's extra rules was made on route-4's
GDS outside the flow, with its own output folder and four jobs
(``signoff run <copy of signoff/dmap.toml with extra_rules = true> --only drc
-j 4``). It started at 10:21 and was stopped at 13:55, after 3 hours 34
minutes, before the session's fifth hour. The command runs the main rules in
three decks and the extra rules in six, one thread each.

.. list-table::
   :header-rows: 1

   * - deck
     - rules
     - result
   * - main rules (front end, wells, back end)
     - 590, as in every sign-off run
     - ended, no marker (back end 14 minutes, front end 17, wells 34)
   * - extra rules, decks 1, 2, 3 and 5
     - latch-up LU.a, LU.d and LU.d1, and 88 metal and metal-fill rules
       (M1.c to M5.d, M1Fil to M5Fil and others)
     - ended, no marker (14 to 46 minutes each)
   * - extra rules, deck 0
     - 181 rules (seal ring, pSD, CntB, NWell, npnG2, pad, resistor, MIM
       and gate rules among them)
     - not finished after 3 hours 19 minutes
   * - extra rules, deck 4
     - LU.c and LU.c1 (extension of abutted well and substrate ties)
     - not finished after 3 hours 19 minutes

So the extra rules are checked in part. Nothing that ended found a marker,
and two decks, which hold most of the extra rules, did not end.

Own checks
----------

::

    latency: PASS (16200 beats a link, latency 13 to 13 cycles, limit 14)
    four-state: PASS (RTL and netlist)
    four-state: PASS (final netlist of build/dmap/6_final.odb)
    scan-shift: PASS (build/dmap/6_final.odb, 8 chains, 490 to 699 flops, 256 bits compared on each)
    topmetal2: PASS (no TopMetal2 shape, 0 TM2.bR violations)
    port-compare: PASS (final netlist of build/dmap/6_final.odb, synthesized netlist build/dmap/1_synth.v, reference build/reference/dmap_sky130.v)
    KIT DIFF PASS
    EM PASS: worst ratio 0.1871 of the DC limit (VDD (2735.08, 1255.70) to (2735.23, 1254.33), 0.0299 mA on 0.16 um)

Not run or not judged: the kit's density rules; the kit's extra DRC rules
inside the sign-off run; a strict antenna deck inside the flow.
