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

The picture is the routed design of run route-3 (runs/index.rst): window
memories west, enhanced priors east, core priors in the south row, logic in
the central band.

**Status: SIGNOFF PASS (run route-3).** The full design has been taken from synthesis to
GDS by `make signoff` (run route-3), and the sign-off command has run every
check on that layout in both modes (func, shift) at every corner, followed
by the own checks, which all passed. The DRC check ran the kit's main
rules only. Its extra rules were left out as at a release, and the density
rules were not run, since the block has no metal fill of its own (see
Known gaps).

**RTL freeze.** The RTL is frozen as of run route-3. At 52% utilization of
cells and macros and 1.6:1, its measured area (0.766 mm2 of cells with one
tie cell for each tie load, 3.214 mm2 of macros) gives a core of
3,507.36 x 2,181.06 um and a die of 3,527.52 x 2,203.74 um (doc/plan.rst,
Floorplan). A later RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with 5% OCV | 88 MHz, WNS >= 0 | routed and extracted: WNS +1.054 ns in mode func, +6.064 ns in mode shift | route-3 |
| hold, fast corner | >= 0 | routed and extracted: +0.048 ns in both modes | route-3 |
| window throughput | <= 132,000 cycles | 131,736 cycles (`bench_window_cycles`) | bench workload |
| read-to-LLR latency | <= 14 cycles | 13 cycles on every beat of both links | `make latency` (RTL, two-pass window) |
| cells | about 32,000 planned, 64,000 ceiling | 46,833 synthesized, 60,015 in the final netlist without fill (5,190 tie cells, 1,475 antenna diodes) | route-3 |
| utilization | 52% at start | 52.0% at the floorplan, 53.5% routed | route-3 |
| outline | 1.6:1 | 3,527.5 x 2,203.7 um die (1.6007:1) | route-3 |
| static IR drop | <= 3% per rail | 0.064% on VDD, 0.115% on VSS (sign-off, static, each rail fed over its 47 TopMetal1 pins) | route-3 |
| routing layers | Metal1 to Metal5 signals, TopMetal1 supply | Metal2 to Metal5 signals, no TopMetal2 | route-3 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, with the kit's extra DRC rules and the density rules not run | route-3, runs/signoff.csv |

The timing figures are the flow's own reports on the final database
(runs/routed_timing.rst); the sign-off run's slack check passed on the same
database.

## Building

The flow is the project's own Yosys and OpenROAD Tcl, one script per stage,
each saving a checkpoint in `build/dmap/`. A stage reruns only when the
content of its inputs changes.

| command | result |
|---|---|
| `make synth` | `build/dmap/1_synth.v` |
| `make floorplan`, `make pdn`, `make place` | `2_floorplan.odb`, `3_pdn.odb`, `4_place.odb` |
| `make cts`, `make groute`, `make route`, `make eco`, `make final` | `5_cts.odb` to `6_final.odb`, `6_final.v` and `6_final.gds` |
| `make views`, `make timing` | Liberty views at three corners and the LEF abstract in `build/dmap/views/`, routed timing reports by mode |
| `make signoff` | the whole flow, then `signoff` (with `--record`, so `runs/signoff.csv` is rewritten) and the own checks; about four and a half hours from a clean checkout (`SIGNOFF_JOBS=10` for the sign-off run) |
| `make own-checks` | latency, four-state (RTL, synthesized and final netlists), scan shift, TopMetal2 and the IHP against sky130 comparison |
| `make reference` | sky130 reference netlist `build/reference/dmap_sky130.v` |
| `make kit-diff` | only the memory and clock-gate wrappers differ between kits |
| `make model-check` | reference model self-test and the committed case |
| `make function` | `signoff` on lock, design, bench, coverage and mutants |
| `make ci` | what CI runs |

`THREADS` (default 4) sets the thread count of every flow tool, and results
repeat exactly only at one thread count. `SIGNOFF_JOBS` (default `THREADS`)
sets the cores of the sign-off run alone.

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

- The sign-off runs leave out the kit's extra DRC rules, as a release of
  over 10,000 cells does (`[decks]` in signoff/dmap.toml). On the trial
  layout of run route-1 they had not finished after three hours.
- The kit's density rules were not checked. The block carries no metal or
  active fill of its own, and the rules are left to the chip's fill.
- The sign-off command does not see the antenna diodes at the SRAM pins,
  and its antenna check reads the router's model of the SRAMs, which has no
  antenna values. The kit's antenna deck, tightened so that a diode only a
  higher metal joins does not count, reported no marker in 31 rules on the
  final GDS of route-3 (53 minutes). It was run once outside the flow and
  has not been tried on a layout known to break a rule.
- The sign-off IR check feeds each rail over all 47 of its TopMetal1 pin
  shapes, which is more than a chip grid may give. The placement stage's
  estimate with three feed points a strap gave 1.56% on VDD and 1.75% on VSS
  (route-3), inside the 3% limit.
- Every flop without a reset ties its reset pin through a cell of its own
  (5,190 tie cells). Sharing them would remove about 5,000 instances, and
  has not been tried.
- The IHP and sky130 netlists gave the same LLR beats on the same cycles over
  the two-pass window case (`make port-compare`). It takes about seven
  minutes and is not in CI.
- `LANES` stays at 16. Fewer lanes (12 to 15) would come nearer the planned
  32,000 instances but break the 14-cycle latency bound and leave only two
  passes per window (doc/plan.rst, Throughput).
- Two mutants of the default draw survive the bench (runs/index.rst): one is
  equivalent, the other has no effect at the ports.
