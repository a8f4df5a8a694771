Input checks of the Liberty views (view-inputs)
================================================

Run view-inputs: the view stage (``flow/views.tcl``) with the input tables,
committed with this record, on the development build, whose final databases are route-6's
(release 1.1) and eco1-fix's (ECO 1), the same DEFs as record-1.2's. It came
after release 1.2's release run had started, so release 1.2's views and
hand-off set do not have it (see the last section).

Cause
-----

``write_timing_model`` writes each input's setup and hold check as a scalar,
taken with an ideal edge at the pin: the view stage leaves the SDC's driving
cells out, so that a view counts no driver of its own. A top level gives the
pin the edge of its own driver, and the block's first cells are slower for
it. The view-against-flat test (``make view-flat``: a test top with a
register at ``edec_llr_valid``, ``cdec_llr_data[0]`` and ``edec_ext_data[0]``,
timed with the block's view and with its netlist and SPEF) read the input
path's setup slack 17.6 ps too high and its hold slack 21.5 ps too low at the
slow corner, in release 1.1 and in ECO 1. The test read the slow corner only;
read now at the fast corner too, the old views are 6.5 ps off there, the edge
at the pin being 13.6 ps against 32.8 ps at slow. Both output paths agree
within 0.1 ps at both corners.

Fix
---

After ``write_timing_model``, the view stage sets an input transition on
every input but the clocks, at the ideal edge and at the cell library's
first six transition points (0.0186 to 1.263 ns), and finds each input's
worst slack for each edge, each check (setup with the max paths, hold with
the min paths) and each clock. It asks for each clock on its own, because the
reset ports' bounds put both clocks' paths into one path group. Each scalar
check becomes a table over ``constrained_pin_transition``: the scalar, plus
the fall of the pin's worst slack from the ideal edge to that transition. The
first point is the ideal edge, so it holds the scalar. The views are nominal
like the rest of the view stage (the derate is removed first).

Two checks keep their scalar: ``scan_en``'s hold against ``cell_clk``, rise
and fall. The constraints false-path it (the flow mode's path from
``core_clk`` through ``scan_en`` to ``cell_clk``), so the block's timing has no
path to measure, while ``write_timing_model`` still wrote the check. The
stage prints each kept check, and stops if a check it changes has no path at
one of the transitions, or if a pin has two checks of one kind against one
clock.

The stage took 405 to 442 s a corner (eight threads, two corners at a time),
against 176 to 204 s before.

Readings
--------

Each view has 418 input tables and the two kept scalars. At the slow corner
the tables rise by 10.3 ps (median) and at most 11.0 ps at 18.6 ps of
transition, and by 53.7 ps (median) and at most 56.9 ps at 96.6 ps; at the
fast corner by 7.8 and 40.4 ps (medians), at most 9.1 and 47.3 ps. The setup
tables rise and the hold tables fall with the transition. For
``edec_ext_data[0]`` at the slow corner (release 1.1's level)::

    hold  rise  1.04094,1.03000,0.98413,0.94575,0.88214,0.78803,0.65128
    setup rise -0.96298,-0.95204,-0.90617,-0.86779,-0.80418,-0.71007,-0.57332

``make view-flat`` now reads both corners and fails on any slack more than
5 ps from flat. On the new views (``make view-flat view-flat-dmap``)::

    view-flat: build/dmap_eco1, slacks in ns
    corner path             check       view      flat  diff (ps)  flat endpoint
    slow   enhanced_input   setup    11.6788   11.6794       -0.6  u_dmap/u_writeback/u_enh_link/beat_data[0]$_DFF_P_/D
    slow   enhanced_input   hold     -0.8280   -0.8291       +1.1  u_dmap/u_writeback/u_enh_link/beat_data[0]$_DFF_P_/D
    fast   enhanced_input   setup    11.3974   11.3975       -0.1  u_dmap/u_writeback/u_enh_link/beat_data[0]$_DFF_P_/D
    fast   enhanced_input   hold     -0.4651   -0.4652       +0.1  u_dmap/u_writeback/u_enh_link/beat_data[0]$_DFF_P_/D
    view-flat: PASS every slack within 5.0 ps (worst 1.1 ps)

    view-flat: build/dmap, slacks in ns
    view-flat: PASS every slack within 5.0 ps (worst 1.0 ps)

(The output rows, eight a level, are within 0.1 ps and left out above.) The
same test on record-1.2's ECO views, which have the scalar checks, failed::

    slow   enhanced_input   setup    11.6970   11.6794      +17.6  u_dmap/u_writeback/u_enh_link/beat_data[0]$_DFF_P_/D
    slow   enhanced_input   hold     -0.8506   -0.8291      -21.5  u_dmap/u_writeback/u_enh_link/beat_data[0]$_DFF_P_/D
    fast   enhanced_input   setup    11.4040   11.3975       +6.5  u_dmap/u_writeback/u_enh_link/beat_data[0]$_DFF_P_/D
    fast   enhanced_input   hold     -0.4717   -0.4652       -6.5  u_dmap/u_writeback/u_enh_link/beat_data[0]$_DFF_P_/D
    view-flat: FAIL 4 of 12 slacks differ by more than 5.0 ps (worst 21.5 ps)

``make liberty-arcs`` read the ECO's new views at all three corners and
passed, every clock-to-output table within 0.01 ps of the routed delay, so
the tables that the stage measured before are unchanged; taken back to the
first point of each input table, the new views are the record-1.2 views'
text apart from their date lines and, in release 1.1's fast view, the order
of two clocks' check groups on some pins. Each view's SPEF is the same as
record-1.2's apart from its date line.

``view-flat`` and ``view-flat-dmap`` are now own checks of the ECO level and
of release 1.1's level, so ``make signoff`` runs them.

Not read
--------

- The test top reads one input, ``edec_ext_data[0]``; the other 105 inputs'
  tables were not read against flat timing. Each table gives a pin the
  change of its worst path to one clock, so a pin whose other paths change
  by more would be off by the difference.
- The typical view was not read against flat timing.
- Release 1.2's release run began at commit 01533d0, before this change, and
  its hand-off set keeps the scalar input checks. The margin that
  doc/integration.rst asks for holds for that set.
