Planted faults in the own checks
================================

Each own check was run once on a copy of its input with one fault planted in
it, and each one failed. The copies were taken from the route-3 build
(synthesized netlist, placed and final databases, GDS) and from the RTL of
RTL freeze, and were kept in a scratch folder outside the checkout, written
``$PLANTED`` below. The commands ran from the root of the checkout
(``$CHECKOUT``) unless the table says otherwise. The committed scripts ran
unchanged and found the copy through the variable or argument that they
already read. The latency script has no variable for the RTL, so it ran from
an export of the checkout (``git archive HEAD``) in which the planted file
replaced the original. The scan shift script writes its netlist into
``build/scan`` of the checkout it runs from, so it ran from a clean export
too, to keep the planted netlist out of the checkout's build folder. No run
used more than two threads. The comparison's planted netlist was kept in a
folder of its own (``$PLANTED/port`` stands for it). Its comparison step was
also run alone on edited copies of passing beat files: a dropped beat, a
missing last beat, an extra beat and a beat one cycle late each failed, and
an unchanged copy passed. A simulation that stops early was not planted.

.. list-table::
   :header-rows: 1

   * - check
     - planted fault
     - command
     - failing line
   * - floorplan and scan targets
     - copy of ``4_place.odb`` with the die's south edge moved 20 um down,
       so the die is 3,527.52 x 2,223.74 um
     - ``PLACE_ODB=$PLANTED/floorplan/4_place.odb openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl``
     - ``FAIL outline_die: die 3527.520 x 2223.740 um at (0.000, -20.000), frozen 3527.52 x 2203.74 um``
   * - TopMetal2
     - copy of ``6_final.gds`` with one TopMetal2 rectangle (134/0) of
       10 x 200 um in the top cell
     - ``$PYTHON_EXE scripts/check_topmetal2.py $PLANTED/topmetal2/one_shape.gds``
     - ``topmetal2: FAIL (1 shapes on TopMetal2, 0 TM2.bR violations)``
   * - latency
     - export with one register stage in front of both LLR output queues in
       ``rtl/dmap_demap.sv`` (push and push data a cycle later)
     - ``THREADS=2 tests/latency/run.sh``, in the export
     - ``latency: FAIL (simulation exited with status 1, see build/latency/run.log)``,
       with ``%Error: dmap_demap.sv:334: Assertion failed in dmap_latency_tb.dut.u_demap.core_beat_latency``
       in the run log
   * - four-state, RTL and synthesized netlist
     - copy of ``1_synth.v`` with the reset of the core queue's head flop for
       ``cdec_llr_last`` (``data[12]``) tied to ``1'b1``
     - ``BUILD_DIR=$PLANTED/four_state_synth FOUR_STATE_OUT=$PLANTED/four_state_synth/out tests/four_state/run.sh``
     - ``four-state: FAIL (netlist: FOUR-STATE FAIL: at 153.36 ns: cell_ready 0 cdec_llr_valid 0 cdec_llr_last x ...)``,
       after the RTL run passed
   * - four-state, final netlist
     - copy of ``6_final.odb`` with the same flop's ``RESET_B`` moved to a
       tie-high net
     - ``FINAL_ODB=$PLANTED/four_state_final/6_final.odb FOUR_STATE_OUT=$PLANTED/four_state_final/out tests/four_state/run.sh``
     - ``four-state: FAIL (final: FOUR-STATE FAIL: at 153.36 ns: cell_ready 0 cdec_llr_valid 0 cdec_llr_last x ...)``
   * - scan shift
     - copy of ``4_place.odb`` with the 350th link of chain 3 cut: the scan
       input of ``u_writeback/u_enh_link/beat_data[45]`` moved from the
       previous flop to a tie-low net
     - ``SCAN_ODB=$PLANTED/scan/4_place.odb BUILD_DIR=$CHECKOUT/build/dmap THREADS=1 tests/scan/run.sh``,
       in the export, with ``BUILD_DIR`` naming the route-3 build of the
       checkout for the chain report
     - ``chain 3: 699 flops, 256 bits compared, 128 mismatches, the first on bit 3 shifted in``,
       then ``scan-shift: FAIL (SCAN FAIL: 1 of 8 chains do not reproduce scan_in after their length)``
   * - grid electromigration
     - copy of the route-3 sign-off run's ``ir/VDD.current.csv`` with every
       current ten times larger
     - ``scripts/check_em.py --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef --geometry $PLANTED/em/geometry.tsv VDD=$PLANTED/em/VDD.current.csv VSS=build/signoff/dmap/ir/VSS.current.csv``
     - ``EM FAIL: worst ratio 1.6681 of the DC limit (VDD (2541.38, 1262.52) to (2541.45, 1263.19), 0.2669 mA on 0.16 um)``
   * - grid electromigration
     - copy of the kit's technology LEF without the DC current limit of
       TopVia1
     - the same, with ``--lef $PLANTED/em/tech_no_topvia1.lef`` and the
       sign-off run's own current files
     - ``EM FAIL: build/signoff/dmap/ir/VDD.current.csv: TopVia1 has no DC current limit``
   * - IHP against sky130 comparison
     - copy of the sky130 reference netlist with the output buffer of
       ``cdec_llr_data[3]`` tied high (``.A(1'b1)``)
     - ``THREADS=2 PORT_OUT=build/port-h3 FINAL_ODB=build/dmap/6_final.odb REFERENCE_DIR=$PLANTED/port tests/port/run.sh``
     - ``port-compare ihp core: differs at beat 1: ihp "core 12947 0 3a1", sky130 "core 12947 0 3a9"``,
       the same for the final netlist, then ``port-compare: FAIL (2 link comparisons differ)``
   * - IHP against sky130 comparison
     - a reference folder without the netlist, a final database path that
       does not exist, and an empty database
     - the same, with ``REFERENCE_DIR`` or ``FINAL_ODB`` on the missing or
       empty file
     - ``port-compare: FAIL (missing .../dmap_sky130.v)``, ``FAIL (missing
       .../6_final.odb)`` and ``FAIL (final: write_verilog failed, ...)``
   * - kit comparison
     - copy of ``rtl/`` and ``design.json`` with an ``sg13g2_buf_1``
       instance added to ``rtl/dmap_sync.sv``
     - ``scripts/kit_diff.py $PLANTED/kit_diff``
     - ``kit-diff: rtl/dmap_sync.sv names the kit cell sg13g2_buf_1``, then
       ``KIT DIFF FAIL (1)``
   * - hand-off abstract antenna figures
     - copy of route-4's ``views/dmap.lef`` with the pin ``cdec_ext_data[0]``
       renamed ``cdec_ext_data[99]`` in its ``PIN`` and ``END`` lines, in a
       build folder that links route-4's ``6_final.odb``
     - ``make THREADS=1 BUILD=$PLANTED/build_renamed/dmap HANDOFF_DIR=$PLANTED/handoff -o $PLANTED/build_renamed/dmap/6_final.odb $PLANTED/handoff/dmap.lef``
     - ``lef_antenna: FAIL (pin cdec_ext_data[99] of the abstract is not in the database)``,
       then ``make: *** [flow/handoff.mk:29: ...] Error 1``, with no abstract written
   * - spare cells (``make spares``)
     - copy of route-4's ``6_final.odb`` with the spares of flow/spares.tcl
       added and tied (the passing start; the ``cell_clk`` box was typed,
       since that port drives tree buffers there), and a second copy of it with
       ``spare_g000_nand2_1_0`` moved one site east and the output of
       ``spare_g001_inv_2_0`` wired to input ``A`` of
       ``spare_g002_nor2_1_0``
     - ``PLACE_ODB=$PLANTED/spares.odb FINAL_ODB=$PLANTED/planted.odb REPORT_DIR=$PLANTED/spares openroad -exit -no_init scripts/check_spares.tcl``
     - ``spare_g000_nand2_1_0 moved from (32.000, 653.040) R0 to (32.480, 653.040) R0``,
       ``spare_g001_inv_2_0/Y drives net planted_load``,
       ``spare_g002_nor2_1_0/A is on planted_load, which no tie cell drives``,
       then ``spares: FAIL (3 problems)``; the unplanted copy against itself
       gave ``spares: PASS (823 spares as placed, outputs open, inputs tied)``
   * - view against flat (``make view-flat``)
     - no planted copy: record-1.2's ECO views, whose input checks are
       scalars taken at an ideal edge (runs/view_inputs.rst)
     - ``BLOCK_DIR=$RECORD/dmap_eco1 tests/view_flat/run.sh``, with ``$RECORD`` record-1.2's build folder
     - ``view-flat: FAIL 4 of 12 slacks differ by more than 5.0 ps (worst 21.5 ps)``

Floorplan check
---------------

The check now holds the placed design to the frozen outline on the
manufacturing grid and to 1.6:1, and reports the utilization that follows
instead of holding it at 52%. On the route-3 placement it passes (7 s at
two threads)::

    PASS outline_die: die 3527.520 x 2203.740 um at (0.000, 0.000), frozen 3527.52 x 2203.74 um
    PASS outline_core: core 3507.360 x 2181.060 um at (10.080, 11.340), frozen 3507.36 x 2181.06 um
    PASS outline_grid: 0 of 8 die and core coordinates off the 0.005 um grid
    PASS outline_core_inside: core within the die
    PASS aspect: die 1.6007:1, target 1.6:1 within 1%
    utilization: 52.02% of the core at the floorplan, 52.56% placed
    PASS utilization_placed: 52.56% of the core, at most 58.0%
    ...
    check_floorplan: all passed

The planted die above is still within 1% of 1.6:1 (1.5863:1), so only the
size caught it. A second copy with the south edge 1 nm down failed both
``outline_die`` and ``outline_grid`` (``1 of 8 die and core coordinates off
the 0.005 um grid``).

What did not fail
-----------------

The latency fault was caught by the RTL's stage-count assertion, which the
latency build turns on, and not by the bench's limit. The same single stage
placed between the queues and the ports, outside the assertion's span, gave
``latency: PASS (16200 beats a link, latency 14 to 14 cycles, limit 14)``,
which is correct against the specification's bound of 14. Two stages there
gave ``latency: FAIL (LATENCY FAIL: read-to-LLR latency 15 cycles, limit
14)``, so the bench's own limit has been seen to fail as well.

The TM2.bR half of the TopMetal2 check did not fail at first. A copy with two
10 um straps 3 um apart over 200 um printed ``0 spaced below 5.0 um over a
run of more than 50.0 um`` and failed on the shape count alone. Each wide part
lies exactly on the metal that it is measured against, and those edges
shielded the neighbour, so the measurement could never fail. The check now
runs unshielded. On the same copy it prints::

    TM2.bR at (1710.00, 1000.00) to (1713.00, 1200.00), 3.000 um
    topmetal2: FAIL (2 shapes on TopMetal2, 2 TM2.bR violations)

and the copy with a single strap still reads ``0 TM2.bR violations``.
