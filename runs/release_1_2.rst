Release 1.2: ECO 1 on release 1.1
================================

Release 1.2 is release 1.1's base layers with ECO 1 made in metal: an
extrinsic field of -32 is written as prior 0 on both decoder links
(doc/interface.rst, Erasure code; doc/plan.rst, Metal-only ECO 1). The
release run (release-1.2) rebuilt both levels from an empty build folder in
a clean checkout of commit 01533d0 and gave SIGNOFF PASS on each at the
release bars, so release 1.2 is signed off at that commit. The record run
(record-1.2) before it gave the same databases and figures.

Release run (release-1.2)
-------------------------

A clean clone of commit 01533d0 beside the project, with its build folder a
link to an empty folder, ran ``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--release`` from 11:12 to 14:37, 3 hours 25 minutes. The
sign-off command ran without ``--record`` (the Makefile drops it at the
release bars), so runs/signoff.csv was read, not written. Other work shared
the machine in its first two hours: the development build's clock and view
readings, its view stage (runs/view_inputs.rst) and a CI trial. Release 1.1's flow reached its
timing stage at 13:00 (route 2,227 s, its ECO stage 1,563 s), the ECO
stage took 1,097 s, and the ECO level's final to timing stages ended at
13:33. Release 1.1's sign-off ran from 13:00 to 13:50, the ECO level's from
13:33 to 14:21, and each level's own checks followed.

The release's final DEF and the ECO's final DEF are record-1.2's line for
line apart from their date lines, and the ECO's final netlist is the same
file. The SPEF of each view is record-1.2's apart from its date line, and
the six Liberty views are the same text apart from their date lines; in
release 1.1's fast view the two clocks' check groups of some input pins
stand in the other order.

The sign-off command, release 1.1's level (``signoff run signoff/dmap.toml
-j 6 --release``), from its report, each check at the second it ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 59 s
    PASS  bench        15 of 15 items passed, 106 s
    PASS  coverage     3 of 3 items passed, 114 s
    PASS  crossings    9 of 9 items passed, 229 s
    PASS  frozen       3 of 3 items passed, 240 s
    PASS  placement    3 of 3 items passed, 601 s
    PASS  antenna      1 of 1 items passed, 789 s
    PASS  grid         7 of 7 items passed, 825 s
    PASS  parasitics   3 of 3 items passed, 831 s
    PASS  electrical   19 of 19 items passed, 831 s
    PASS  slack        39 of 39 items passed, 834 s
    PASS  corners      12 of 12 items passed, 849 s
    PASS  power        4 of 4 items passed, 1204 s
    PASS  gatesim      22 of 22 items passed, 1280 s
    PASS  constrained  19 of 19 items passed, 1282 s
    PASS  clocks       16 of 16 items passed, 1300 s
    PASS  exceptions   3 of 3 items passed, 1301 s
    PASS  routing      6 of 6 items passed, 1302 s
    PASS  sdc          23 of 23 items passed, 1305 s
    PASS  macros       11 of 11 items passed, 1315 s
    PASS  ir           2 of 2 items passed, 2084 s
    PASS  mutants      2 of 2 items passed, 2257 s
    PASS  lvs          11 of 11 items passed, 2303 s
    PASS  rtl          6 of 6 items passed, 2323 s
    PASS  drc          3 of 3 items passed, 2995 s
    SIGNOFF PASS dmap: 31 passed; not applicable: rebuilt, levels, faults

The ECO level (``signoff run signoff/dmap_eco1.toml -j 6 --release``)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
            note: nets_rerouted = 177, with no bound
    PASS  record       16 of 16 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    6 of 6 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  faults       1 of 1 items passed, 175 s
    PASS  crossings    9 of 9 items passed, 400 s
    PASS  grid         7 of 7 items passed, 468 s
    PASS  bench        16 of 16 items passed, 485 s
    PASS  placement    3 of 3 items passed, 511 s
    PASS  frozen       6 of 6 items passed, 515 s
    PASS  antenna      1 of 1 items passed, 773 s
    PASS  coverage     3 of 3 items passed, 778 s
    PASS  macros       11 of 11 items passed, 1139 s
    PASS  parasitics   3 of 3 items passed, 1161 s
    PASS  electrical   19 of 19 items passed, 1166 s
    PASS  slack        39 of 39 items passed, 1170 s
    PASS  corners      12 of 12 items passed, 1177 s
    PASS  routing      6 of 6 items passed, 1256 s
    PASS  gatesim      24 of 24 items passed, 1313 s
    PASS  constrained  19 of 19 items passed, 1366 s
    PASS  clocks       16 of 16 items passed, 1366 s
    PASS  exceptions   3 of 3 items passed, 1366 s
    PASS  sdc          23 of 23 items passed, 1371 s
    PASS  power        4 of 4 items passed, 1449 s
    PASS  lvs          11 of 11 items passed, 2087 s
    PASS  mutants      2 of 2 items passed, 2206 s
    PASS  ir           2 of 2 items passed, 2208 s
    PASS  rtl          6 of 6 items passed, 2213 s
    PASS  drc          3 of 3 items passed, 2682 s
    SIGNOFF PASS dmap_eco1: 32 passed; not applicable: rebuilt, levels

At the release bars the record check compared the figures with
runs/signoff.csv (16 items on each level) and passed, and the lock check
found the locked limits file unchanged and included. Both
levels' figures are record-1.2's: func setup slack +0.948 ns (release 1.1)
and +0.927 ns (ECO 1) at the slow corner, hold +0.075 ns at the fast corner
on both, 55.46 and 55.60 mW, 177 nets rerouted. The DRC check again ran the
kit's main rules only (its note: the kit's extra rules were not run in a
design of over 10,000 cells, and density was not checked). The release
commit's signoff/pending held the project's own rows view-flat and
strict-antenna, which the command does not count as open.

Every own check that followed passed, the same lines as record-1.2's
below. Release 1.1's level: latency (13 cycles, limit 14), kit diff, EM
(worst ratio 0.2018), four-state on the RTL and the synthesized and final
netlists, scan shift (8 chains), port compare, spares (818 as placed) and
TopMetal2. The ECO level: the same, on the patched sources and the ECO's
layout, with ``spares: PASS (818 spares as placed, 50 used with driven
inputs and a load, 768 free with outputs open and inputs tied)``. The
release commit's own checks do not include view-flat, which came after it.

``make handoff THREADS=8`` in the same checkout (14:39 to 14:59) built the
15 files of the set from the ECO's database and printed ``handoff: 15 files
in build/handoff``. Its ``make liberty-arcs`` held every clock-to-output
table of the three views within 0.01 ps of the routed delay (300 tables of
75 outputs at 7 loads a corner; limit 5 ps). The set's checksums
(``build/handoff/SHA256SUMS``)::

    8c0ce867ed89993b5cd850591c72ca39992ac7056af2039cbf62905c631e8f55  dmap.odb
    9da654f9a2111d691da0e05ffe1a7ad3e763d5a11f35738e50e38adeb0a02c04  dmap.gds
    706d1995cab3622b0d158b40dfb57dbfdc17c3fc4e99bf603187f40eae32969e  dmap.lef
    4e3fee4b59f3ca165f11b7c5fddb4fbf74ce40f772b73cac429378b5ebb2a239  dmap.v
    afd867ede1c886b85401e4de1ea8c04a5569cb60d1b0acb00331c54edd424666  dmap_pg.v
    d3dc963748da48e025ba13e5fdcd82a7dbf23c5763d864354b8b0ec1b7ae3beb  dmap_edec_pins.txt
    7dc96fe0dab94ae971f02c055c02f715bdda8bad3fd5a97e608aa9680edb963c  dmap_spares.txt
    89000c9a51d1a3a83762a5e2a50903b55f811cf8a12339e944b8384e987f4dbf  dmap_slow.lib
    75cfd89024452716034c30f72a078b584e75f85ecb540e8c2738b448cfa77e46  dmap_slow.spef
    c7e056e21f212906c44364840087cff8c40460f205736f142a60c013de49a8b9  dmap_typ.lib
    05e1b607e16473256de0e1db83466043ef1305d966b4f96897a09543bb631d53  dmap_typ.spef
    81bff47e0b42d31725c54bbb22666c68e88ab40b3158cfc3021ec010ba6a100a  dmap_fast.lib
    ce5746ee344db5b68e0ba01dce1853a4a6ac3ed1b9648803139331aeede56c19  dmap_fast.spef
    583a4bf14148fca80ccf2da85d6a43c741445643a4d641b6aa7ceb818cee655d  dmap_func.sdc
    92b39d95f7653a348624575dfddacdc6bfbb3f53a6ec08226cd0eda08852c142  dmap_shift.sdc

Release 1.2's views take their input checks as scalars at an ideal edge,
as release 1.1's did; the view stage's input tables came after the release
(runs/view_inputs.rst), and doc/integration.rst gives the margin that the
top level keeps with this set.

Record run (record-1.2)
-----------------------

A clean clone of commit 11e6446 beside the project, with its build folder a
link to an empty folder, ran ``make signoff THREADS=8 SIGNOFF_JOBS=6``
(sign-off with ``--record``) from 05:34 to 09:50, 4 hours 16 minutes; a
sign-off trial and a CI trial ran beside it between its 20th and 85th
minutes. The
release's flow took 2 hours 13 minutes to its final, view and timing stages,
the ECO stage 22 minutes (1,327 s), and the ECO level's final to timing
stages 19 more. Release 1.1's sign-off started at 07:47, beside the ECO's
stages, and the ECO level's at 08:29; each took 62 minutes, and each level's
own checks followed it.

Both levels' databases are the ones that the development build held. The
release's final DEF is route-6's, line for line apart from its date lines,
and the ECO's final DEF and final netlist are eco1-fix's; the ECO stage
printed the same lines::

    nets routed again: 146
    antenna round 1: u_writeback/u_enh_link/beat_data\[39\], no jumper; Metal4 from the driver and Metal3 to spare_g109_nor2_1_0/B
    antenna rounds: 1

``scripts/gds_layer_diff.py`` found no layer that differs between this run's
ECO GDS and eco1-fix's, the three Liberty views are the same text apart from
their date lines, and ``make mask-diff`` in this run's checkout printed the
nine metal and via layers of the table below and ``PASS no base layer
differs, 9 metal layers differ``. ``make view-flat`` in this run's checkout
(22 s) printed the same table as on eco1-fix's files below, and the same
FAIL. ``make strict-antenna THREADS=6`` on this run's ECO GDS (40 minutes)
printed the same table as the run on eco1-fix's GDS below, line for line, and
the same FAIL.

The sign-off command, release 1.1's level (``signoff run signoff/dmap.toml
-j 6 --record``), from its report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    6 of 6 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  bench        15 of 15 items passed, 255 s
    PASS  coverage     3 of 3 items passed, 257 s
    PASS  placement    3 of 3 items passed, 496 s
    PASS  crossings    9 of 9 items passed, 511 s
    PASS  frozen       3 of 3 items passed, 518 s
    PASS  grid         7 of 7 items passed, 725 s
    PASS  antenna      1 of 1 items passed, 927 s
    PASS  macros       11 of 11 items passed, 1175 s
    PASS  parasitics   3 of 3 items passed, 1214 s
    PASS  electrical   19 of 19 items passed, 1215 s
    PASS  slack        39 of 39 items passed, 1423 s
    PASS  corners      12 of 12 items passed, 1447 s
    PASS  gatesim      22 of 22 items passed, 1474 s
    PASS  exceptions   3 of 3 items passed, 1598 s
    PASS  constrained  19 of 19 items passed, 1599 s
    PASS  clocks       16 of 16 items passed, 1601 s
    PASS  sdc          23 of 23 items passed, 1608 s
    PASS  power        4 of 4 items passed, 1636 s
    PASS  routing      6 of 6 items passed, 1752 s
    PASS  ir           2 of 2 items passed, 2698 s
    PASS  rtl          6 of 6 items passed, 2820 s
    PASS  mutants      2 of 2 items passed, 2840 s
    PASS  lvs          11 of 11 items passed, 3046 s
    PASS  drc          3 of 3 items passed, 3694 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmap: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO level (``signoff run signoff/dmap_eco1.toml -j 6 --record``)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    6 of 6 items passed, 67 s
    PASS  faults       1 of 1 items passed, 204 s
    PASS  equiv        6 of 6 items passed, 360 s
    PASS  placement    3 of 3 items passed, 362 s
    PASS  coverage     3 of 3 items passed, 403 s
    PASS  crossings    9 of 9 items passed, 444 s
    PASS  bench        16 of 16 items passed, 564 s
    PASS  antenna      1 of 1 items passed, 583 s
    PASS  frozen       6 of 6 items passed, 711 s
    PASS  grid         7 of 7 items passed, 1001 s
    PASS  parasitics   3 of 3 items passed, 1072 s
    PASS  electrical   19 of 19 items passed, 1074 s
    PASS  slack        39 of 39 items passed, 1258 s
    PASS  corners      12 of 12 items passed, 1278 s
    PASS  power        4 of 4 items passed, 1296 s
    PASS  gatesim      24 of 24 items passed, 1360 s
    PASS  constrained  19 of 19 items passed, 1419 s
    PASS  clocks       16 of 16 items passed, 1419 s
    PASS  exceptions   3 of 3 items passed, 1420 s
    PASS  sdc          23 of 23 items passed, 1425 s
    PASS  macros       11 of 11 items passed, 1438 s
    PASS  routing      6 of 6 items passed, 1561 s
    PASS  ir           2 of 2 items passed, 1692 s
    PASS  rtl          6 of 6 items passed, 2458 s
    PASS  mutants      2 of 2 items passed, 2504 s
    PASS  lvs          11 of 11 items passed, 2706 s
    PASS  drc          3 of 3 items passed, 3470 s
    PASS  goals        6 of 6 items passed, 0 s
            note: nets_rerouted = 177, with no bound
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmap_eco1: 31 passed; not applicable: rebuilt, levels, record

The DRC check ran the kit's main rules only on both levels (its note: the
kit's extra rules were not run in a design of over 10,000 cells, and density
was not checked). Both runs rewrote their rows of runs/signoff.csv, and the
file came out the same, byte for byte, as the one committed from eco1-dev
and route-6: 14 figures for each level.

Every own check that followed passed. Release 1.1's level::

    latency: PASS (16200 beats a link, latency 13 to 13 cycles, limit 14, and the same at every wrapper port with the IHP and the sky130 wrappers)
    KIT DIFF PASS
    EM PASS: worst ratio 0.2018 of the DC limit (VSS (1301.56, 1228.50) to (1301.61, 1227.99), 0.0323 mA on 0.16 um)
    four-state: PASS (RTL and netlist)
    four-state: PASS (final netlist of build/dmap/6_final.odb)
    scan-shift: PASS (build/dmap/6_final.odb, 8 chains, 490 to 699 flops, 256 bits compared on each)
    port-compare: PASS (final netlist of build/dmap/6_final.odb, synthesized netlist build/dmap/1_synth.v, reference build/reference/dmap_sky130.v)
    spares: PASS (818 spares as placed, outputs open, inputs tied)
    topmetal2: PASS (no TopMetal2 shape, 0 TM2.bR violations)

The ECO level::

    latency: PASS (16200 beats a link, latency 13 to 13 cycles, limit 14, and the same at every wrapper port with the IHP and the sky130 wrappers, sources in build/dmap_eco1/src)
    KIT DIFF PASS
    EM PASS: worst ratio 0.2018 of the DC limit (VSS (1301.56, 1228.50) to (1301.61, 1227.99), 0.0323 mA on 0.16 um)
    four-state: PASS (RTL and netlist, sources in build/dmap_eco1/src)
    four-state: PASS (final netlist of build/dmap_eco1/6_final.odb)
    scan-shift: PASS (build/dmap_eco1/6_final.odb, 8 chains, 490 to 699 flops, 256 bits compared on each)
    spares: PASS (818 spares as placed, 50 used with driven inputs and a load, 768 free with outputs open and inputs tied)
    topmetal2: PASS (no TopMetal2 shape, 0 TM2.bR violations)
    port-compare: PASS (final netlist of build/dmap_eco1/6_final.odb, synthesized netlist build/dmap_eco1/1_synth.v, reference build/dmap_eco1/reference/dmap_sky130.v)

Rebuild of release 1.1 (rebuild-1.1)
------------------------------------

The ECO starts from release 1.1's final database as make rebuilds it, so we
rebuilt it first. A fresh clone of commit 96df06a, with an empty build
folder, ran ``make signoff THREADS=8 SIGNOFF_JOBS=8`` from synthesis to the
final, view and timing stages in 2 hours 5 minutes, beside other work on
the machine. The run was stopped once the sign-off command had started,
since its sign-off was not needed. Apart from their date lines, its
synthesized netlist, placement DEF, final DEF and final netlist are equal to
release-1.1's (route-6's, copied into the development build below), line
for line. The release's flow therefore rebuilds its database from committed
files at eight threads.

ECO development run (eco1-dev)
------------------------------

The development build held a copy of release-1.1's build folder (route-6's
databases), and ``make eco1-layout THREADS=8`` found every release stage up
to date by content. It made the patched copy of the sources, synthesized
it with the release's script and settings (47,003 standard cells against
the release's 46,834, 642,504 against 641,685 um2), ran
eco/eco1/eco.tcl on ``build/dmap/6_final.odb`` (1,111 s at eight threads)
and then the release's final, GDS, view and timing stages in
``build/dmap_eco1``.

The ECO wired 50 spares (runs/eco1_spares.rst), moved four clip loads of
each field's sign bit to the new net, left six tie cells without a load and
routed 140 nets again. In this run the script also removed those six tie
cells' output nets, which the sign-off run below counted against it. The first detailed route ended clean, and the
antenna check then found one net::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 1 net violations.
    [INFO GRT-0012] Found 1 antenna violations.
    antenna round 1: u_writeback/u_enh_link/beat_data\[39\], no jumper; Metal4 from the driver and Metal3 to spare_g109_nor2_1_0/B

The net runs 390 um north from its pin register to a NOR2 spare. Its
vertical run was on Metal4 and joined the driver's side only through
Metal5, so the Metal4 piece reached the NOR2 gate alone, at a cumulative
ratio of 222.85 against 200. ``repair_antennas -jumper_only`` left the
net's guides as they were: a jumper goes on the layer above the run, and
Metal5 runs the other way. Two trials on a saved copy of the routed
database decided the fix. Lowering the net's Metal5 guides to Metal3 gave a
new route with the same ratio, since the router still joined the run
through a short Metal5 piece. New guides with the vertical run on Metal4 in
the driver's column and the horizontal run on Metal3 in the gate's row gave
no violation, and the ECO script now does that. In the run, one round was
enough::

    [INFO ANT-0002] Found 0 net violations.
    eco1: 1111 s, peak memory 6.43 GB, 8 threads

The ECO stage's own timing, on parasitics extracted from the routed
database::

    eco1       setup  slow  WNS    1.038 ns  TNS      0.000 ns
    eco1       hold   fast  WNS    0.054 ns  TNS      0.000 ns
    eco1       hold   slow  WNS    0.247 ns  TNS      0.000 ns
    eco1       setup  fast  WNS    2.662 ns  TNS      0.000 ns
    electrical violations: 0

Layer by layer, the ECO's GDS differs from release 1.1's on nine metal and
via layers and on no base layer (``make mask-diff``, 67 s)::

    mask-diff: metal layer Metal1.drawing (8/0) differs: 84 polygons, 1.109 um2
    mask-diff: metal layer Metal2.drawing (10/0) differs: 801 polygons, 1300.922 um2
    mask-diff: metal layer Via1.drawing (19/0) differs: 231 polygons, 7.749 um2
    mask-diff: metal layer Via2.drawing (29/0) differs: 903 polygons, 32.469 um2
    mask-diff: metal layer Metal3.drawing (30/0) differs: 487 polygons, 2327.556 um2
    mask-diff: metal layer Via3.drawing (49/0) differs: 198 polygons, 7.148 um2
    mask-diff: metal layer Metal4.drawing (50/0) differs: 116 polygons, 2670.010 um2
    mask-diff: metal layer Via4.drawing (66/0) differs: 53 polygons, 1.913 um2
    mask-diff: metal layer Metal5.drawing (67/0) differs: 26 polygons, 446.444 um2
    mask-diff: PASS no base layer differs, 9 metal layers differ

Sign-off of eco1-dev
~~~~~~~~~~~~~~~~~~~~

The ECO level's sign-off ran in the development build with ``signoff run
signoff/dmap_eco1.toml -j 12 --record`` (64 minutes, beside other runs)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    6 of 6 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 130 s
    PASS  bench        16 of 16 items passed, 140 s
    PASS  antenna      1 of 1 items passed, 279 s
    PASS  grid         7 of 7 items passed, 593 s
    PASS  placement    3 of 3 items passed, 639 s
    PASS  gatesim      24 of 24 items passed, 716 s
    PASS  frozen       6 of 6 items passed, 790 s
    PASS  crossings    9 of 9 items passed, 794 s
    PASS  mutants      2 of 2 items passed, 839 s
    PASS  parasitics   3 of 3 items passed, 860 s
    PASS  electrical   19 of 19 items passed, 862 s
    PASS  slack        39 of 39 items passed, 867 s
    PASS  macros       11 of 11 items passed, 875 s
    PASS  corners      12 of 12 items passed, 876 s
    PASS  power        4 of 4 items passed, 888 s
    PASS  exceptions   3 of 3 items passed, 1491 s
    PASS  constrained  19 of 19 items passed, 1491 s
    PASS  clocks       16 of 16 items passed, 1492 s
    PASS  sdc          23 of 23 items passed, 1494 s
    PASS  routing      6 of 6 items passed, 1550 s
    PASS  ir           2 of 2 items passed, 1826 s
    PASS  rtl          6 of 6 items passed, 1856 s
    PASS  lvs          11 of 11 items passed, 2801 s
    PASS  drc          3 of 3 items passed, 3842 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        5 of 6 items passed, 0 s
            fail cells_removed: 6 (at most 0)
            note: nets_rerouted = 177, with no bound
    PASS  faults       1 of 1 items passed, 221 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dmap_eco1 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, record

Every check but goals passed: frozen held ports, pins, pin order, outline,
clock tree and base layers to release 1.1's final database, equiv proved
the ECO's netlist equal to the patched synthesized netlist, rtl held it to
the patched RTL, and the patched bench, coverage, mutants and the planted
fault passed. The goal ``cells_removed`` read 6. They are the six tie cells
whose every load was a used spare: the ECO script had also removed their
output nets, and a cell with nothing connected drops out of the netlist
that the check compares. The script now keeps each such net on its tie
cell with no load. The run wrote the ``dmap_eco1`` rows of
runs/signoff.csv.

The level's own checks (``make -k own-checks-eco1 THREADS=8``) all passed::

    latency: PASS (16200 beats a link, latency 13 to 13 cycles, limit 14, and the same at every wrapper port with the IHP and the sky130 wrappers, sources in build/dmap_eco1/src)
    four-state: PASS (RTL and netlist, sources in build/dmap_eco1/src)
    four-state: PASS (final netlist of build/dmap_eco1/6_final.odb)
    scan-shift: PASS (build/dmap_eco1/6_final.odb, 8 chains, 490 to 699 flops, 256 bits compared on each)
    topmetal2: PASS (no TopMetal2 shape, 0 TM2.bR violations)
    port-compare: PASS (final netlist of build/dmap_eco1/6_final.odb, synthesized netlist build/dmap_eco1/1_synth.v, reference build/dmap_eco1/reference/dmap_sky130.v)
    KIT DIFF PASS
    EM PASS: worst ratio 0.2018 of the DC limit (VSS (1301.56, 1228.50) to (1301.61, 1227.99), 0.0323 mA on 0.16 um)
    spares: PASS (818 spares as placed, 50 used with driven inputs and a load, 768 free with outputs open and inputs tied)

Mended tie cells (eco1-fix)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the tie nets kept, ``make eco1-layout THREADS=8`` ran the ECO stage and
the stages after it again (the ECO report now says ``nets routed again:
146``, the six tie nets among them, and the same antenna round and timing).
``scripts/gds_layer_diff.py`` found no layer that differs between the two
ECO GDS files, so the masks, the mask comparison and the strict antenna
run above hold for the mended layout. ``signoff run signoff/dmap_eco1.toml
--only frozen,goals,structure,equiv --out build/signoff/eco1_fix``::

    PASS  structure    6 of 6 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 62 s
    PASS  frozen       6 of 6 items passed, 242 s
    ERROR goals        4 of 6 items passed, 0 s
            error bench_window_cycles: this run measured no figure bench_window_cycles; it has cells_added, cells_moved, cells_removed, cells_resized, nets_rerouted
            error die_area_um2: this run measured no figure die_area_um2; it has cells_added, cells_moved, cells_removed, cells_resized, nets_rerouted
            note: nets_rerouted = 177, with no bound

The four cell goals passed (0 added, 0 removed, 0 resized, 0 moved); the two
goals that need the bench and the layout were not measured by this partial
run. The rest of the sign-off was not run again on the mended layout.

Release bars on the development build (eco1-reltrial)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To learn before the release run whether the ECO level meets the release bars,
and whether the project's own rows in signoff/pending (view-flat,
strict-antenna) count as open there, ``signoff run signoff/dmap_eco1.toml
--release -j 6 --out build/signoff/eco1_reltrial`` ran in the development
build on eco1-fix's layout (65 minutes, beside the record run)::

    PASS  drc          3 of 3 items passed, 3666 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 228 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dmap_eco1: 32 passed; not applicable: rebuilt, levels

Every check passed, frozen, goals (0 cells added, removed, resized or moved),
equiv, rtl, lvs, drc and record among them, and the own rows did not count
as open. This is a development run on a copied build: it does not sign
release 1.2 off.

Before and after
----------------

From record-1.2's two sign-off reports. Every figure of the table is the
same in route-6's and eco1-dev's reports; of all the figures in the reports,
only the bench's run time and eco1-dev's ``cells_removed`` (6, then 0)
differ:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (record-1.2, as route-6)
     - ECO 1 (record-1.2, as eco1-dev)
   * - cells without fill
     - 54,725
     - 54,725
   * - spare cells free
     - 818
     - 768 (50 used)
   * - nets rerouted (sign-off frozen check)
     - not applicable
     - 177
   * - setup WNS, func, slow / fast corner
     - +0.948 / +2.594 ns
     - +0.927 / +2.587 ns
   * - setup WNS, shift, slow / fast corner
     - +5.834 / +9.404 ns
     - +5.834 / +9.404 ns
   * - hold WNS, func and shift, slow / fast corner
     - +0.247 / +0.075 ns
     - +0.247 / +0.075 ns
   * - power, sign-off workload, typical corner
     - 55.46 mW
     - 55.60 mW
   * - static IR drop, worst rail (VSS)
     - 0.088%
     - 0.088%
   * - grid electromigration, worst ratio to the DC limit
     - 0.202
     - 0.202
   * - routed wire length
     - 3,083,706 um
     - 3,108,983 um
   * - vias
     - 361,620
     - 362,066

The func setup slack at the slow corner fell by 21 ps. The worst path is the
same in both runs, ``edec_llr_ready`` through ``input14937`` and
``u_demap/enhanced_queue/_0587_`` (NAND2) to
``u_demap/enhanced_queue/reserved[3]``. On its data path the sign-off setup
reports of the two runs differ in these lines (the launch clock path moved by
0.4 ps at most)::

    release 1.1   input14937/X     48.8656 fF   0.3145 ns
    ECO 1         input14937/X     49.4229 fF   0.3169 ns
    release 1.1   _0587_/Y         72.6493 fF   0.7249 ns
    ECO 1         _0587_/Y         74.4554 fF   0.7395 ns

The wiring of those two nets (``net14936`` and
``u_demap/enhanced_queue/_0114_``) is the same text in both final DEFs, so the
1.8 fF came from neighbours that the ECO's detailed route laid anew. ``make
net-diff NET_DIFF_NEAR="3391.2 1262.5 40"`` (scripts/def_net_diff.py, on the
release's and the ECO's final DEF) finds 178 nets whose routing differs: the
50 new nets of the patch, 20 clock nets and 108 others. Within 40 um of the
NAND2 lie the ECO's net ``eco1_u_enh_link_f6_high`` (9 um), three clock nets
of the enhanced queue's spare entries (21 to 31 um) and
``u_writeback/u_enh_link/beat_data[38]`` (26 um). In record-1.2's sign-off
SPEF at the slow corner, the two nets' total capacitance rose from 57.75 to
59.36 fF (``_0114_``) and from 23.22 to 23.72 fF (``net14936``), while their
coupling entries to named nets summed to the same 2.13 and 2.47 fF in both
files; the rise is in the capacitance that the extraction writes to
ground. Which neighbour
adds it was not measured net by net. The 20 clock nets were not touched by
the ECO script; the router moved them, in metal. The frozen check's
clock_tree item passed, and hold at both corners is unchanged to the
picosecond.

``make clock-diff`` (scripts/clock_pin_dump.tcl and scripts/clock_pin_diff.py)
then read every register's and SRAM's clock latency in both levels, from each
level's view parasitics in the functional mode, one session a level. On the
development build (the same final DEFs as record-1.2) it printed::

    fast  cell_clk    491 pins  spread 0.0138 -> 0.0138 ns  change +0.0000 to +0.0000 ns  0 pins changed by 0.5 ps or more
    fast  core_clk   4935 pins  spread 0.4779 -> 0.4779 ns  change -0.0015 to +0.0036 ns  487 pins changed by 0.5 ps or more
    slow  cell_clk    491 pins  spread 0.0149 -> 0.0149 ns  change +0.0000 to +0.0000 ns  0 pins changed by 0.5 ps or more
    slow  core_clk   4935 pins  spread 1.0617 -> 1.0624 ns  change -0.0037 to +0.0038 ns  838 pins changed by 0.5 ps or more

So the router's moves of the 20 clock nets shift no clock pin by more than
3.8 ps; the largest changes, +3.8 ps slow and +3.6 ps fast, are at the
``held_priors_i`` registers of ``u_demap`` distribution group 0. The core_clk
rows count the seven SRAM clock pins with the registers, so their spread is
the SRAMs' lead over the registers as well as the registers' skew. The
script was seen to fail on a line without a latency and on two files with
different pins.

Other readings
--------------

``make handoff`` built the 15 files of the set from the ECO's database, and
its ``make liberty-arcs`` held every clock-to-output table of the three
views within 0.01 ps of the routed delay. That check measures the tables the
way the view stage wrote them, so it shows only that the files hold what was
measured. The reading that does not share the view stage's method is
``make view-flat``::

    path             check       view      flat  diff (ps)
    enhanced_output  setup     8.0927    8.0927       +0.0
    enhanced_output  hold      2.7092    2.7091       +0.1
    core_output      setup     7.6439    7.6439       +0.0
    core_output      hold      3.0900    3.0900       +0.0
    enhanced_input   setup    11.6970   11.6794      +17.6
    enhanced_input   hold     -0.8506   -0.8291      -21.5
    view-flat: FAIL 2 of 6 slacks differ by more than 5.0 ps (worst 21.5 ps)

The two output paths agree within 0.1 ps. The input path misses the 5 ps
limit by the same amounts as in release 1.1: the view takes the input checks
at an ideal edge at the pin, where the flat netlist sees the slew of the
driving register. The miss stands in signoff/pending.

The kit's tightened antenna deck ran once on the ECO's GDS (``make
strict-antenna THREADS=3``, 45 minutes; the first attempt wrote its report
under the GDS's folder and was run again with absolute paths)::

    report build/dmap_eco1/strict_antenna/antenna_strict.lyrdb
    top cell dmap
    
    rule              markers  worst ratio  standing  failing
    Ant.b_Metal2           10        227.0         6        4
    Ant.b_Metal3           10        227.0         6        4
    Ant.b_Metal4           12        227.0         8        4
    Ant.b_Metal5           12        227.0         8        4
    Ant.b_TopMetal1        12        227.0         8        4
    Ant.b_TopMetal2        12        227.0         8        4
    
    gate at (um)             first rule        worst ratio  verdict
    (3119.080, 1596.470)     Ant.b_Metal2            202.0  stands
    (3119.080, 1598.283)     Ant.b_Metal2            202.0  stands
    (3130.300, 1604.870)     Ant.b_Metal2            222.1  fails
    (3130.300, 1606.682)     Ant.b_Metal2            222.1  fails
    (3130.300, 1609.318)     Ant.b_Metal2            227.0  fails
    (3130.300, 1611.130)     Ant.b_Metal2            227.0  fails
    (3132.850, 1604.870)     Ant.b_Metal2            209.8  stands
    (3132.850, 1606.682)     Ant.b_Metal2            209.8  stands
    (3132.850, 1609.318)     Ant.b_Metal2            217.7  stands
    (3132.850, 1611.130)     Ant.b_Metal2            217.7  stands
    (1482.400, 1571.270)     Ant.b_Metal4            205.6  stands
    (1482.400, 1573.082)     Ant.b_Metal4            205.6  stands
    
    strict-antenna: FAIL 24 of 68 markers on 4 gates (only Ant.b up to a ratio of 220 stands)

The marked gates lie inside ``u_prior_enh_low`` (x near 3,120 to 3,133 um)
and ``u_window_0_high`` (x 1,482 um), under their pins, like the eight that
route-4's run found at 201 to 210. Four exceed the 220 that the sign-off
command's closing notes let stand, and the miss stands in signoff/pending.
The same target on release 1.1's GDS (``make strict-antenna THREADS=3
STRICT_ANTENNA_GDS=build/dmap/6_final.gds``, 48 minutes) gave the same
table, line for line: the same twelve gates at the same ratios. The gates
come with release 1.1's routing, and the ECO added none.

Not run
-------

- The kit's extra DRC rules and density rules, as for release 1.1.
