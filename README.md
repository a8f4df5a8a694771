# Gimhae-DMAP

Gimhae-DMAP is the two-layer iterative soft demapper of an ATSC 3.0 receiver
with layered-division multiplexing, built as one hard block on IHP SG13G2.
It takes equalized cells on `cell_clk`, scores the 32 composite levels of
each dimension in 16 metric lanes on `core_clk`, and sends max-log
extrinsic LLRs to the core and enhanced LDPC decoders, whose extrinsic
values come back as priors for the next pass over the same 8,100-cell
window. Seven SRAM macros hold two windows and the priors. The same RTL also
synthesizes on sky130 as a reference.

![routed layout at 100 MHz](runs/final_100mhz.png)

The picture is the final layout of run layout-2.0 (runs/index.rst), drawn by
flow/stream.py in the GDS stage from the final DEF, with the release 2.0
sources at 10.00 ns on release 1.x's floorplan: window memories west,
enhanced priors east, core priors in the south row, logic in the central
band.

**Main is release 2.0, signed off at 10.00 ns and not yet released.**
Release 2.0 is the
100 MHz grade: release 1.2's function, with ECO 1's erasure code folded
into the RTL, closed with `core_clk` at 10.00 ns (level `dmap_100mhz`,
signoff/dmap_100mhz.toml) on new base layers, as a drop-in for release 1.2
at the chip's top level and at both decoders, cycle for cycle. Its outline,
pins and pin order are release 1.0's, held by the sign-off frozen check.
The decoder links keep release 1.x's outside delays in ns (doc/plan.rst,
Timing budget at 100 MHz). Its one change of port behaviour from release
1.2 is a core reset alone: the cell input keeps the beats that it takes
before the cell side sees the reset and parses them after the release
(doc/interface.rst, Resets). Run layout-2.0 laid it out from synthesis to
GDS with release 1.x's floorplan and settings, and antenna diodes in front
of the SRAM inputs; run signoff-2.0 gave SIGNOFF PASS on `dmap_100mhz` at
the default bars, with every own check passing (runs/layout_2_0.rst). It has
not been rebuilt from a clean checkout at the release bars, and has no
hand-off set yet.

## Targets and results

Release 2.0's column gives run signoff-2.0 on run layout-2.0's layout
(`make signoff THREADS=8 SIGNOFF_JOBS=8`). Release 1.2's
column is the signed-off release at 88 MHz, from runs record-1.2 and
release-1.2 (the ECO level `dmap_eco1`).

| target | specification, release 2.0 | release 2.0 (main) | release 1.2 |
|---|---|---|---|
| core clock, slow corner with 5% OCV | 100 MHz, WNS >= 0 | WNS +0.270 ns in mode func, +4.858 ns in mode shift, routed and extracted | 88 MHz: WNS +0.927 ns in mode func, +5.834 ns in mode shift, routed and extracted |
| hold | >= 0 at every corner | +0.049 ns (fast corner, both modes) | +0.075 ns (fast corner, both modes) |
| decoder link budgets | 7.384 ns outside on `edec_*`, 4.544 ns on `cdec_*` | in the constraints that sign-off timed; worst output setup +0.796 ns (`edec_llr_valid`, slow) | 65% and 40% of 11.36 ns (the same ns) |
| window throughput | <= 132,000 cycles | 131,736 cycles (`bench_window_cycles` at 10.00 ns) | 131,736 cycles |
| read-to-LLR latency | 13 cycles, bound 14 | 13 cycles on every beat of both links (`make latency`) | 13 cycles |
| cells | about 32,000 planned, 64,000 ceiling | 47,014 synthesized, 56,261 final without fill (1,072 antenna diodes, 961 of them at the SRAM inputs) | 47,003 synthesized, 54,725 final without fill |
| outline | release 1.0's die, at most 7,773,800 um2 | 3,527.52 x 2,203.74 um, held by the sign-off frozen check | the same, held by the sign-off frozen check |
| utilization | 52% at start | 52% placed (cells and macros over the core) | 53.0% routed |
| static IR drop | <= 3% per rail | 0.087% on VDD, 0.081% on VSS | 0.076% on VDD, 0.088% on VSS |
| grid electromigration | within the kit's DC limits | worst 0.172 of the DC limit (`em-check`) | worst 0.202 of the DC limit |
| power | none | 62.82 mW in the sign-off workload at the typical corner | 55.60 mW in the sign-off workload at the typical corner |
| routing layers | Metal1 to Metal5 signals, TopMetal1 supply | Metal2 to Metal5 signals, no TopMetal2 | Metal2 to Metal5 signals, no TopMetal2 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS at the default bars (31 checks), and every own check passes | SIGNOFF PASS at the release bars |
| port result 1: IHP against sky130 | the same LLR beats on the same cycles | identical on 16,200 beats a link, synthesized and final netlists (`port-compare-final`) | identical on 16,200 beats a link |
| port result 2: only the wrappers differ | memory and clock-gate wrappers only | `KIT DIFF PASS` (CI) | `KIT DIFF PASS` |

## Releases

Release 1.2 is the signed-off release. Each release is rebuilt from its
own commit, in a clean checkout with an empty build folder. Run release-1.1
itself started from route-6's databases, and run rebuild-1.1 made the same
final DEF from an empty build folder.

| release | commit | level | `core_clk` | rebuilt by | sign-off |
|---|---|---|---|---|---|
| 1.0 | 7af9247 | `dmap` | 88 MHz (11.36 ns) | `make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release`, as run release-1.0 did | SIGNOFF PASS, run release-1.0 |
| 1.1 | ee660cd | `dmap` | 88 MHz | `make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release`, as run release-1.1 did | SIGNOFF PASS, run release-1.1 |
| 1.2 | 01533d0 | `dmap` and `dmap_eco1` (ECO 1 in metal on 1.1) | 88 MHz | `make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`, as run release-1.2 did (3 h 25 min) | SIGNOFF PASS on both levels, run release-1.2 |
| 2.0 | main | `dmap_100mhz` | 100 MHz (10.00 ns) | `make signoff THREADS=8 SIGNOFF_JOBS=8`, as run signoff-2.0 did | SIGNOFF PASS at the default bars, run signoff-2.0; not released |

`make handoff` in the same checkout builds a release's hand-off set. Release
1.x's runs and records stay in runs/ (runs/release_1_0.rst,
runs/release_1_1.rst, runs/release_1_2.rst).

Release 1.2 is release 1.1's base layers with ECO 1 made in metal on 50 of
its 818 spare cells (146 nets routed again by the ECO script). Its release
run gave SIGNOFF PASS at the release bars on `dmap` (31 checks) and on
`dmap_eco1` (32), and every own check of both levels passed
(runs/release_1_2.rst). Its figures, from runs record-1.2 and release-1.2:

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

## Building

The flow is the project's own Yosys and OpenROAD Tcl, one script per stage,
each saving a checkpoint in `build/dmap_100mhz/`. A stage reruns only when
the content of its inputs changes.

| command | result |
|---|---|
| `make synth` | `build/dmap_100mhz/1_synth.v` |
| `make floorplan`, `make pdn`, `make place` | `2_floorplan.odb`, `3_pdn.odb`, `4_place.odb` |
| `make cts`, `make groute`, `make route`, `make eco`, `make fanout`, `make final` | `5_cts.odb` to `6_final.odb`, `6_final.v` and `6_final.gds`; `make fanout` splits drivers that antenna diodes took over the fanout limit |
| `make views`, `make timing` | Liberty views at three corners and the LEF abstract in `build/dmap_100mhz/views/`, routed timing reports by mode |
| `make signoff` | the flow to GDS, views and timing, then `signoff` on `dmap_100mhz` with `--record` (its rows of `runs/signoff.csv` are rewritten), then the own checks |
| `make own-checks` | latency, four-state (RTL, synthesized and final netlists), scan shift, TopMetal2, the IHP against sky130 comparison on the synthesized and final netlists (`port-compare-final`), the kit comparison, the grid electromigration check (`em-check`, which reads the sign-off run's IR currents), the spare check (`spares`), the view against flat reading (`view-flat`) and the kit's tightened antenna deck on the final GDS (`strict-antenna`, about 40 minutes) |
| `make handoff` | the hand-off set in `build/handoff/`: database, GDS, netlists with and without supply pins, SPEF and Liberty at three corners, SDC of each mode, LEF abstract with antenna figures, the enhanced link's pin order and the spare list; it also runs `make liberty-arcs`, which holds every clock-to-output arc of the views within 5 ps of the routed delay |
| `make integration-tables` | the generated tables of doc/integration.rst, from the hand-off set |
| `make reference` | sky130 reference netlist `build/reference/dmap_sky130.v` |
| `make kit-diff` | only the memory and clock-gate wrappers differ between kits |
| `make timing-classes` | a reading: the failing setup endpoints of a database at the slow corner in mode func, sorted by cause (runs/timing_10ns.rst) |
| `make frozen-start RELEASE_ODB=...` | rewrites signoff/release_1_0.def, the start of the sign-off frozen check, from a released final database |
| `make mask-diff MASK_DIFF_REFERENCE=...`, `make strict-antenna` | a GDS against a release's layer by layer, for a metal-only ECO; the kit's tightened antenna deck on the final GDS alone |
| `make model-check` | reference model self-test and the committed case |
| `make function` | `signoff` on lock, design, bench, coverage and mutants |
| `make ci` | what CI runs: the model's self-test, the kit comparison, latency, four-state on RTL and the synthesized netlist, `make function`, the flow through placement with the floorplan check, scan shift on the placed database and the `--early` run, `CI_JOBS` (default 3) targets side by side |

`THREADS` (default 4) sets the thread count of every flow tool, and results
repeat exactly only at one thread count. The stage stamps hold each stage's
command line, so a build folder made with `THREADS=8` reruns every stage
when made again with another count. `SIGNOFF_JOBS` (default `THREADS`)
sets the cores of the sign-off run alone. `SIGNOFF_FLAGS=--release` runs the
sign-off command at its release bars.

scripts/spare_eco.tcl is release 1.2's spare-mapping script (ECO 1). It
runs at commit 01533d0 (release 1.2), where `make signoff` applies it to
release 1.1's routed database for level `dmap_eco1`. On main it is kept for
a later metal-only ECO, and neither make nor CI runs it.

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
- doc/integration.rst: notes for the chip's top level (release 1.2's set)
- runs/index.rst: the runs and their records

## Known gaps

- Release 2.0 has not been rebuilt from a clean checkout at the release
  bars (`SIGNOFF_FLAGS=--release`), and `make handoff` has not run on it.
- The kit's tightened antenna deck (`make strict-antenna`) fails on the
  signed-off releases' GDS: on release 1.2's ECO GDS, 4 SRAM input gates
  inside `u_prior_enh_low` reach ratios of 222.1 to 227.0, over the 220
  that may stand against the limit of 200, and 8 more stand at 202.0 to
  217.7; release 1.1's GDS gives the same gates and ratios
  (runs/release_1_2.rst). Release 1.x's `make signoff` did not run the
  check. On main, `make signoff` runs it among the own checks, so a passing
  `make signoff` includes it. On release 2.0's GDS (run signoff-2.0), with a
  diode in front of each SRAM input that logic drives, it gives no marker.
- The placement stage puts 808 spare cells where release 1.1 had 818, from
  the same script on the folded netlist: 140 grid clusters where route-6 had
  142, with the same five site clusters. The grid drops a point that snaps
  to no free site or has no logic within reach, and which of the two tests
  dropped the two points was not traced.
- doc/integration.rst describes release 1.2's hand-off set at 88 MHz.
- The sign-off IR check feeds each rail over all 47 of its TopMetal1 pin
  shapes, which is more than a chip grid may give, and the grid
  electromigration check reads the currents of that same model. It takes a
  Metal1 segment inside a cell's supply pin at the layer's minimum width, and
  splits a via's current evenly over the branches that the IR solver gives
  it. Both choices overstate the ratio.
- The sign-off runs leave out the kit's extra DRC rules, as a release of
  over 10,000 cells does (`[decks]` in signoff/dmap_100mhz.toml). The kit's
  density rules are not checked. The block carries no metal or active fill
  of its own, and the rules are left to the chip's fill.
- `LANES` stays at 16. Fewer lanes (12 to 15) would come nearer the planned
  32,000 instances but break the 14-cycle latency bound and leave only two
  passes per window (doc/plan.rst, Throughput).
- Two mutants of the default draw survive the bench at 10.00 ns, 22 and 110,
  the same two as release 1.0's 22 and 109 (runs/index.rst). One is
  equivalent, the other has no effect at the ports. Draws 2 and 3 left five
  more in release 1.0 and were not drawn again. None of them gained a test,
  since none changes a port in functional use. That rests on side-by-side
  simulation against release 1.0's RTL (tests/survivors/), and on a proof
  for 92 only. That proof assumes each cell reset lasts nine `cell_clk`
  edges, where the minimum reset of 150 ns guarantees eight.
- The unit benches of the core (`tests/unit/run.sh`, runs `core_*`; not
  run by make or CI) fail since the erasure code was folded in: they still
  clip an extrinsic field of -32 to a prior of -7, where the block writes 0.
  The input runs pass.
- A beat taken within one flop's resolution window of the `core_clk` edge
  at which `core_rst_n` falls can be parsed before the core side stops and
  then dropped with the parser's state (Gimhae-DMAP plan, Clocks, resets
  and modes). RTL simulation does not model it and no test covers it.
- The floorplan's `cell_*` pin pattern also matches `cell_clk` and
  `cell_rst_n`, which leaves two empty pin slots on the west edge. The pins
  stay as release 1.0 placed them, since they are frozen.
- The abstract's `ANTENNAPARTIALMETALAREA` figures are not read by
  OpenROAD's `check_antennas` at a top level, which judges only the gate and
  diffusion areas (runs/lef_antenna_reading.rst). No other top-level
  checker was tried.
- The view stage's measured clock-to-output tables rely on OpenSTA's path
  tag text and path iterator, and the three corners' view sessions share one
  scratch SPEF name, so make runs them one after another. The input tables
  rely on `find_timing_paths` with a clock as `-to`. Only one input is read
  against flat timing (`make view-flat`), and `scan_en`'s hold against
  `cell_clk` keeps its scalar, since the constraints false-path it.
- `make -n signoff` is no dry run: the recipe line that runs the sign-off
  command also calls `$(MAKE)` for the own checks, so make runs it, and with
  `--record` a failing run rewrites runs/signoff.csv with the figures it
  did measure.
- `global_connect` leaves `dont_touch` cells out, so the spares get their
  supply pins only in the final stage, and the IR estimates of the earlier
  stages leave their leakage out.
