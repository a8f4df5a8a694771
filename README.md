# Gimhae-DMAP

Gimhae-DMAP is the two-layer iterative soft demapper of an ATSC 3.0 receiver
with layered-division multiplexing, built as one hard block (`dmap`) on IHP
SG13G2. It takes equalized cells on `cell_clk`, scores the 32 composite
levels of each dimension in 16 metric lanes on `core_clk` at 88 MHz, and
sends max-log extrinsic LLRs to the core and enhanced LDPC decoders, whose
extrinsic values come back as priors for the next pass over the same
8,100-cell window. Seven SRAM macros hold two windows and the priors. The
same RTL also synthesizes on sky130 as a reference.

![routed layout](runs/route.png)

The picture is the routed design of run route-6 (runs/index.rst), drawn
from its final DEF by flow/layout_image.py: window memories west, enhanced
priors east, core priors in the south row, logic in the central band.

**Release 1.2 (ECO 1): SIGNOFF PASS at the release bars on both levels
(run release-1.2, commit 01533d0).**
Release 1.2 is release 1.1's base layers with ECO 1 made in metal. An
extrinsic field of -32 on either decoder link is the decoders' erasure code
and is now written as prior 0; every other value is clipped to -7 .. 7 as
before, and release 1.1 clips -32 to -7 (doc/interface.rst, Erasure code).
The ECO maps the new logic onto 50 of release 1.1's 818 spare cells and
routes 146 nets again (doc/plan.rst, Metal-only ECO 1; runs/eco1.png marks
the used spares). Its GDS differs from release 1.1's on Metal1 to Metal5
and Via1 to Via4 only. The ECO level `dmap_eco1` (signoff/dmap_eco1.toml)
holds it to release 1.1's final database as make rebuilds it: ports, pins,
pin order, outline, clock tree and base layers, and its goals allow no cell
added, removed, resized or moved. The release run (release-1.2) was `make
signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release` in a clean checkout
of commit 01533d0 with an empty build folder, 3 hours 25 minutes: it rebuilt
release 1.1's database, made the ECO and gave SIGNOFF PASS at the release
bars on both levels, `dmap` with 31 checks passed and `dmap_eco1` with 32
(lock, record, frozen, goals, equiv, rtl, lvs and drc among them), and every
own check of both levels passed; `make handoff` then built the set from the
ECO's database (runs/release_1_2.rst). Its databases and figures are those
of the record run before it (record-1.2, commit 11e6446). At the release
commit, signoff/pending held two of the project's own rows, which the
command does not count as open: the view against flat reading (since fixed
in the view stage, after the release) and the kit's tightened antenna deck
(Known gaps).

| figure | release 1.1 (route-6, again in record-1.2 and release-1.2) | ECO 1 (record-1.2 and release-1.2) |
|---|---|---|
| cells without fill | 54,725 | 54,725 (none added, removed, resized or moved) |
| spare cells free | 818 | 768 (50 used: 20 `nor2_1`, ten each of `nand2_1`, `mux2_1`, `a21o_1`) |
| nets rerouted (sign-off frozen check) | not applicable | 177 (146 by the script, the rest moved by the router) |
| setup WNS, func, slow / fast corner | +0.948 / +2.594 ns | +0.927 / +2.587 ns |
| setup WNS, shift, slow / fast corner | +5.834 / +9.404 ns | +5.834 / +9.404 ns |
| hold WNS, func, slow / fast corner | +0.247 / +0.075 ns | +0.247 / +0.075 ns |
| hold WNS, shift, slow / fast corner | +0.247 / +0.075 ns | +0.247 / +0.075 ns |
| power, sign-off workload, typical corner | 55.46 mW | 55.60 mW |
| static IR drop, worst rail (VSS) | 0.088% | 0.088% |
| grid electromigration, worst ratio to the DC limit | 0.202 | 0.202 |
| routed wire length | 3,083,706 um | 3,108,983 um (+0.8%) |
| vias | 361,620 | 362,066 |

**Release 1.1: SIGNOFF PASS at the release bars (run release-1.1, commit
ee660cd).** The release run was `make signoff THREADS=8 SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--release` from a clean checkout of that commit, whose build
folder held route-6's databases (runs/release_1_1.rst). The sign-off command ran every check in both modes
at every corner and gave SIGNOFF PASS with 31 checks at its release bars,
lock, frozen and record among them, with nothing pending. Every own check
that followed passed, spares and both port results among them, and `make
handoff` built the set from the same databases. The figures below are
route-6's, the record run that the release run read again.
Release 1.1 adds 818 spare cells to the base layers, synthesizes with the
platform's Liberty that every later stage reads, gives the abstract antenna
figures and clock pins, and measures the Liberty views' clock-to-output
tables on the routed database. The pins, their order and the outline are
those of release 1.0: the sign-off frozen check held them to release 1.0's
final layout and passed. The DRC check ran the kit's main rules only, as a
release of over 10,000 cells does (Known gaps). Open items: none in
signoff/pending; Known gaps lists what was not run or not judged.

| figure | release 1.0 (route-4) | release 1.1 (route-6) |
|---|---|---|
| cells without fill | 53,567 | 54,725 (53,907 without the spares) |
| spare cells | none | 818 (780 gates, 38 flops), 10,389 um2 |
| tie cells | 1,423 | 1,766 (343 for the spares' inputs) |
| antenna diodes | 114 | 72 |
| cell area | 830,912 um2 | 843,491 um2 |
| utilization (cells and macros over the core) | 52.9% | 53.0% |
| setup WNS, slow corner, func / shift | +1.125 / +6.295 ns | +0.948 / +5.834 ns |
| hold WNS, fast corner, func / shift | +0.058 / +0.058 ns | +0.075 / +0.075 ns |
| power, sign-off workload, typical corner | 55.25 mW | 55.46 mW |
| static IR drop, VDD / VSS | 0.066% / 0.098% | 0.076% / 0.088% |
| grid electromigration, worst ratio to the DC limit | 0.187 | 0.202 |

Release 1.0 (run release-1.0, commit 7af9247, runs/release_1_0.rst) was the
first signed-off release, and its figures are route-4's.

**RTL freeze.** The RTL is frozen as of run route-3, and the outline with it:
a core of 3,507.36 x 2,181.06 um and a die of 3,527.52 x 2,203.74 um, which
the floorplan stage now takes as fixed sizes (doc/plan.rst, Floorplan). A
later RTL change needs a reason from a report or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with 5% OCV | 88 MHz, WNS >= 0 | routed and extracted: WNS +0.948 ns in mode func, +5.834 ns in mode shift | route-6 |
| hold | >= 0 at every corner | +0.075 ns (fast corner, both modes) | route-6 |
| window throughput | <= 132,000 cycles | 131,736 cycles (`bench_window_cycles`) | route-6, bench workload |
| read-to-LLR latency | <= 14 cycles | 13 cycles on every beat of both links, and the same at every wrapper port in both kits | `make latency` in route-6 and in CI |
| port result 1: IHP against sky130 | the same LLR beats on the same cycles | 16,200 beats a link on both links, identical in cycle, last flag and data for the IHP synthesized netlist (mapped with the platform's Liberty), the IHP final netlist and the sky130 reference | `make port-compare-final` in route-6 |
| port result 2: only the wrappers differ | memory and clock-gate wrappers only | `KIT DIFF PASS`; the wrapper ports' latency is the same in both kits; every kit setting is found in the installed kit (doc/plan.rst, Kit-dependent settings) | `make kit-diff` and `make latency` in route-6 |
| cells | about 32,000 planned, 64,000 ceiling | 46,834 synthesized, 54,725 in the final netlist without fill (818 spares, 1,766 tie cells, 72 antenna diodes); 54,725 is the corrected planned size at 16 lanes (doc/plan.rst, Size) | route-6 |
| outline | fixed at RTL freeze, die at most 7,773,800 um2 | 3,527.52 x 2,203.74 um die (7,773,737 um2, 1.6007:1), pins and outline held to release 1.0 by the sign-off frozen check | route-6 |
| utilization | 52% at start | 51.5% at the floorplan, 53.0% routed (cells and macros over the core) | route-6 |
| static IR drop | <= 3% per rail | 0.076% on VDD, 0.088% on VSS (sign-off, static, each rail fed over its 47 TopMetal1 pins) | route-6 |
| grid electromigration | within the kit's DC limits | worst 0.202 of the DC limit (Metal1 inside a cell's supply pin, taken at minimum width); rails 0.096, Metal5 straps 0.071, vias 0.030, TopVia1 0.023 | route-6, `make em-check` |
| power | none | 55.46 mW in the sign-off workload at the typical corner, 12.09 mW of it in the SRAMs | route-6 |
| routing layers | Metal1 to Metal5 signals, TopMetal1 supply | Metal2 to Metal5 signals, no TopMetal2 | route-6 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars, 31 checks (lock, frozen against release 1.0 and record among them), with the kit's extra DRC rules and the density rules not run | release-1.1, runs/signoff.csv from route-6 |

The timing figures are the sign-off run's slack check on the final database;
the flow's own timing stage read the same within 2 ps
(runs/route_4.rst).

## Building

The flow is the project's own Yosys and OpenROAD Tcl, one script per stage,
each saving a checkpoint in `build/dmap/`. A stage reruns only when the
content of its inputs changes.

| command | result |
|---|---|
| `make synth` | `build/dmap/1_synth.v` |
| `make floorplan`, `make pdn`, `make place` | `2_floorplan.odb`, `3_pdn.odb`, `4_place.odb` |
| `make cts`, `make groute`, `make route`, `make eco`, `make fanout`, `make final` | `5_cts.odb` to `6_final.odb`, `6_final.v` and `6_final.gds`; `make fanout` splits drivers that antenna diodes took over the fanout limit |
| `make views`, `make timing` | Liberty views at three corners and the LEF abstract in `build/dmap/views/`, routed timing reports by mode |
| `make signoff` | the release's flow, then ECO 1, then `signoff` on both levels side by side (with `--record`, so both levels' rows of `runs/signoff.csv` are rewritten), each followed by its own checks |
| `make own-checks` | latency, four-state (RTL, synthesized and final netlists), scan shift, TopMetal2, the IHP against sky130 comparison on the synthesized and final netlists (`port-compare-final`), the kit comparison, the grid electromigration check (`em-check`, which reads the sign-off run's IR currents), the spare check (`spares`) and the view against flat reading (`view-flat-dmap`) |
| `make handoff` | the hand-off set of release 1.2 (the ECO's database; `HANDOFF_BUILD=build/dmap HANDOFF_SPARES=spares` gives release 1.1's) in `build/handoff/`: database, GDS, netlists with and without supply pins, SPEF and Liberty at three corners, SDC of each mode, LEF abstract with antenna figures, the enhanced link's pin order and the spare list; it also runs `make liberty-arcs`, which holds every clock-to-output arc of the views within 5 ps of the routed delay |
| `make integration-tables` | the generated tables of doc/integration.rst, from the hand-off set |
| `make reference` | sky130 reference netlist `build/reference/dmap_sky130.v` |
| `make kit-diff` | only the memory and clock-gate wrappers differ between kits |
| `make frozen-start RELEASE_ODB=...` | rewrites signoff/release_1_0.def, the start of the sign-off frozen check, from a released final database |
| `make eco1-layout` | ECO 1 in `build/dmap_eco1/`: the patched copy of the sources (`src/`), its synthesis, the ECO on release 1.1's final database (`6_eco1.odb`), then the release's final, GDS, view and timing stages |
| `make own-checks-eco1` | every own check on the ECO level: the patched RTL and netlists, the ECO's final database and GDS, the spare check with the used spares, and the view against flat reading (`view-flat`) |
| `make mask-diff`, `make view-flat`, `make strict-antenna` | the ECO's GDS against release 1.1's layer by layer; a test top timed with the slow and fast views and flat (`make view-flat-dmap` reads release 1.1's level; both are own checks); the kit's tightened antenna deck on the ECO's GDS (about 40 minutes) |
| `make net-diff` | a reading: the nets whose routing in the ECO's final DEF differs from release 1.1's, as clock nets, the ECO's own nets and others (`NET_DIFF_NEAR="X Y R"` also names those near a point) |
| `make clock-diff` | a reading: every register's and SRAM's clock latency in the ECO against release 1.1, slow and fast, from the view parasitics (`build/dmap_eco1/reports/clock_diff.rpt`) |
| `make model-check` | reference model self-test and the committed case |
| `make function` | `signoff` on lock, design, bench, coverage and mutants |
| `make ci` | what CI runs: the release's lock, design, bench and coverage, the flow through placement with its checks, and the ECO level's lock, design, bench, coverage, mutants and early run on its synthesized netlist, `CI_JOBS` (default 3) targets side by side. The release's mutants run in `make signoff` only, since its RTL is frozen and its result recorded |

`THREADS` (default 4) sets the thread count of every flow tool, and results
repeat exactly only at one thread count. The stage stamps hold each stage's
command line, so a build folder made with `THREADS=8` reruns every stage
when made again with another count. `SIGNOFF_JOBS` (default `THREADS`)
sets the cores of the sign-off run alone. `SIGNOFF_FLAGS=--release` runs the sign-off command at
its release bars.

## Test command

    make ci

CI runs it through `.ci/run`, which installs what is missing first.

## Tools

The project needs the installed OpenROAD, Yosys (with read_slang), Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 and sky130 kits under `$PDK_ROOT`,
the ORFS platform data under `$FLOW_HOME`, and the machine's `signoff`
command, which is the project's sign-off.

## Documents

- doc/plan.rst: the plan, with sizes, budgets, clocking and floorplan
- doc/interface.rst: ports, packet format, arithmetic and reset behaviour
- doc/design_review.rst: faults found in the plan and their fixes
- doc/integration.rst: notes for the chip's top level
- runs/index.rst: the runs and their records

## Known gaps

- `make signoff` runs the two levels' sign-off side by side, and both write
  their rows of runs/signoff.csv with `--record`. Their ends lay 42 minutes
  apart in record-1.2, and the file held both levels' rows after it, but
  nothing in the command orders the two writes.
- Release 1.2's views, made before the view stage's input tables, fail the
  view against flat reading (`make view-flat`, tests/view_flat/) on the one
  input path: the slow view's setup check on `edec_ext_data[0]` is 17.6 ps
  optimistic and its hold check 21.5 ps pessimistic against the flat netlist
  with SPEF, and the fast view 6.5 ps each way, over a limit of 5 ps.
  doc/integration.rst asks the top level for the margin with that set. The
  view stage now writes each input check as a table over the pin's
  transition; its views pass the reading on both levels at both corners
  (worst 1.1 ps, run view-inputs, runs/view_inputs.rst), and `make signoff`
  runs it as an own check of each level. Only one input is read against
  flat timing, and `scan_en`'s hold against `cell_clk` keeps its scalar,
  since the constraints false-path it.
- The kit's tightened antenna deck (`make strict-antenna`, about 45
  minutes) marks four gates on the ECO's GDS above the 220 that the
  sign-off command's closing notes let stand (222.1 to 227.0 against 200,
  Ant.b on Metal2 and above), and eight more at 202.0 to 217.7. Ten of the
  twelve lie inside `u_prior_enh_low` and two inside `u_window_0_high`,
  under their pins, where route-4's run found gates at 201 to 210; the
  sign-off antenna check passed. The same deck on release 1.1's GDS marks the
  same twelve gates at the same ratios, so they come with release 1.1's
  routing and not with the ECO. The miss stands in signoff/pending.
- ECO 1's enhanced-link fields take spares up to 428 um from their
  registers, because only four NOR2 gates stand within 100 um of them
  (doc/plan.rst, Metal-only ECO 1). One rerouted net broke the antenna rule
  on Metal4, `repair_antennas -jumper_only` inserted no jumper, and the ECO
  script gave the net new guides.

- The sign-off runs leave out the kit's extra DRC rules, as a release of
  over 10,000 cells does (`[decks]` in signoff/dmap.toml). One run with them
  was started on the GDS of route-4, outside the flow (runs/route_4.rst
  gives how far it got).
- The kit's density rules were not checked. The block carries no metal or
  active fill of its own, and the rules are left to the chip's fill.
- The kit's antenna deck, tightened so that a diode only a higher metal joins
  does not count, was run once by hand on the GDS of route-4 (38 minutes).
  It marks eight gates inside two SRAMs, by address pins, at ratios of 201
  to 210 against 200. The sign-off antenna check, which reads the SRAMs'
  antenna areas from the kit's LEF, passed; the closing notes of the
  sign-off command allow up to 220 on that deck. On route-3, with a diode
  placed by hand at every SRAM pin, the same deck marked nothing. On release
  1.1's GDS it marks the twelve gates of the item above.
- The sign-off IR check feeds each rail over all 47 of its TopMetal1 pin
  shapes, which is more than a chip grid may give. The placement stage's
  estimate with three feed points a strap is in runs/route_4.rst. The
  electromigration check reads the currents of that same model.
- The grid electromigration check takes a Metal1 segment inside a cell's
  supply pin at the layer's minimum width, and splits a via's current
  evenly over the branches that the IR solver gives it. Both choices
  overstate the ratio.
- `LANES` stays at 16. Fewer lanes (12 to 15) would come nearer the planned
  32,000 instances but break the 14-cycle latency bound and leave only two
  passes per window (doc/plan.rst, Throughput).
- Two mutants of the default draw survive the bench (runs/index.rst): one is
  equivalent, the other has no effect at the ports. Draws 2 and 3 leave
  five more. None of the six gained a test, since none changes a port in
  functional use. That rests on side-by-side simulation against the
  original RTL (tests/survivors/), and on a proof for 92 only.
- The floorplan's `cell_*` pin pattern also matches `cell_clk` and
  `cell_rst_n`, which leaves two empty pin slots on the west edge. Release
  1.1 keeps them as released, since its pins are frozen to release 1.0's.
- The abstract's `ANTENNAPARTIALMETALAREA` figures are not read by
  OpenROAD's `check_antennas` at a top level, which judges only the gate and
  diffusion areas (runs/lef_antenna_reading.rst). No other top-level
  checker was tried.
- The view stage's measured clock-to-output tables rely on OpenSTA's path
  tag text and path iterator, and the three corners' view sessions share one
  scratch SPEF name, so make runs them one after another at both levels
  (release 1.1's level got that order only after release 1.2's release run;
  before it, `make -j` could run two at once). The input tables rely on
  `find_timing_paths` with a clock as `-to`.
- `global_connect` leaves `dont_touch` cells out, so the spares get their
  supply pins only in the final stage, and the IR estimates of the earlier
  stages leave their leakage out.
