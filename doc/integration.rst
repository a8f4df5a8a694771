Integration notes
=================

Gimhae-DMAP reaches the receiver's top level as one hard block, ``dmap``. It
takes cells from the equalizer on its west edge, talks to the core LDPC
decoder on its north edge and to the enhanced LDPC decoder on its east edge.
The enhanced decoder is an existing block on the far side of the FFT
memories, so its link is the one long route that the top level must plan
around. Release 1.2 is the current signed-off release (run release-1.2):
release 1.1's base layers with ECO 1 made in metal (Changes in release
1.2). Release 1.1 (Changes in release 1.1), also signed off, is the release
before it. The pins and outline of both are those of release 1.0, so the pin,
supply and scan tables below, generated from release-1.0's hand-off set, hold
for them unchanged. Other figures name the run that gave them. The routed
database of release-1.0 is byte for byte that of route-4, and release-1.1's
is route-6's.

Release 2.0, the 100 MHz grade, is on the main line: its layout gave
SIGNOFF PASS with ``core_clk`` at 10.00 ns (run signoff-2.0), but it has not
been released and has no hand-off set yet. It keeps release 1.2's pins, pin
order and outline, and the decoder links' outside delays in ns (doc/plan.rst,
Timing budget at 100 MHz), and changes one port behaviour, a core reset
alone (Resets). These notes describe release 1.2's hand-off set until
release 2.0 has one.

Changes in release 1.2
----------------------

Release 1.2 changes the function of both decoder links. An extrinsic field
of -32 is the decoders' erasure code and is written as prior 0, where release
1.1 clipped it to -7 (doc/interface.rst, Erasure code). A decoder that may
return -32 must be paired with release 1.2. Nothing else at the ports
changes: ports, pins, their order, the outline, the throughput and the
read-to-LLR latency are those of release 1.1.

The change is ECO 1, made on release 1.1's spare cells in metal alone
(doc/plan.rst, Erasure code). Layer by layer, the ECO's GDS differs from
release 1.1's on Metal1 to Metal5 and Via1 to Via4 and nowhere else
(``make mask-diff``, run record-1.2)::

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

TopMetal1, the supply pins and every layer below Metal1 are unchanged, so
Metal1 is the lowest mask that a release 1.1 wafer needs again. The hand-off
views differ from release 1.1's as follows:

.. list-table::
   :header-rows: 1

   * - view
     - change from release 1.1
   * - ``dmap.gds``, ``dmap.odb``
     - metal and vias as above; the same cells in the same places
   * - ``dmap.v``, ``dmap_pg.v``
     - 50 spares wired into the extrinsic links' clip, and six tie cells
       that drive no load; no cell added or removed
   * - ``dmap_*.spef``
     - the rerouted nets and their neighbours
   * - ``dmap_*.lib``
     - the same arcs; the largest change is ``cdec_llr_valid``'s clock to
       output, up 52 ps at the slow corner, 30 ps typical and 17 ps fast,
       where the router moved wires beside its path. 75, 37 and 10 of the
       728 tables moved by more than 5 ps
   * - ``dmap_*.sdc``
     - only the comment that gives the measured clock arrival, by 1 ps
   * - ``dmap_spares.txt``
     - the 50 used spares marked with their role
   * - ``dmap.lef``, ``dmap_edec_pins.txt``
     - unchanged

The views were read against flat timing (``make view-flat``): a test top
with a register at ``edec_llr_valid``, ``cdec_llr_data[0]`` and
``edec_ext_data[0]``, timed with ``dmap_slow.lib`` and ``dmap_fast.lib`` and
with the block's netlist and SPEF of the same corner. The two outputs agree
within 0.1 ps. Release 1.2's views, like release 1.1's, take their input
checks at an ideal edge at the pin, so they leave out the slew of the top's
driver: at the input, the view's setup slack is 17.6 ps higher and its hold
slack 21.5 ps lower than the flat reading at the slow corner, and 6.5 ps
each way at the fast corner. With those views, keep 25 ps of margin on
input setup at the top level; their hold is on the safe side. The view stage
after release 1.2 writes each input check as a table over the pin's
transition, and its views agree with the flat reading within 1.1 ps on that
path at both corners (runs/view_inputs.rst, run view-inputs).

Changes in release 1.1
----------------------

Release 1.1 is the block's first respin. Its RTL, outline and pins are
those of release 1.0. The sign-off command's frozen check compares the
pins, their order and the outline of the final layout with release 1.0's
(signoff/release_1_0.def, written from route-4's final database), and it
passed in the release run. The two empty west pin slots stay as released
(Outline and pins). The top level sees these changes:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.0
     - release 1.1
   * - ``dmap.lef``
     - no antenna figures; ``core_clk`` and ``cell_clk`` marked
       ``USE SIGNAL``
     - antenna figures on every signal pin; the two clock pins marked
       ``USE CLOCK``
   * - ``dmap_*.lib``
     - clock-to-output tables up to 51 ps (slow), 32 ps (typ) and 21 ps
       (fast) above the routed delay; every input pin 10 fF high; each output
       pin given its wire's capacitance
     - clock-to-output tables measured on the routed database at every load
       index; input pins without the SDC's port load; output pins with no
       capacitance, since the wire is inside the tables
   * - ``dmap.v``, ``dmap_pg.v``, ``dmap.odb``, ``dmap.gds``
     - no spare cells
     - spare cells (``spare_*``) with tied inputs and open outputs, and the
       spare flops on the clock trees (doc/plan.rst, Spare cells)
   * - ``dmap_spares.txt``
     - none
     - the spare list, from ``make spares``

The antenna figures describe the block's side of each pin's net in the final
database. An input gives the gate area that its net reaches inside the block
(``ANTENNAGATEAREA``) and the diode area on it (``ANTENNADIFFAREA``), an
output gives its driver's diffusion area, and every signal pin gives the
net's metal and cut area inside the block by layer
(``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``). OpenROAD's
``check_antennas`` at a top level reads the gate and diffusion areas but
not the partial metal areas, which a stricter checker adds to the top
level's own wire (runs/lef_antenna_reading.rst).

Hand-off views
--------------

``make handoff`` copies or writes every view into ``build/handoff/`` from the
final database and the view stage, checks that none is missing or empty, and
lists their checksums in ``SHA256SUMS``. Its ``logs`` and ``stamps`` folders
belong to the build, not to the hand-off. Each view of a corner comes from an
OpenROAD session that loads that corner alone, because with several corners
loaded the fast view takes the slow corner's delays. Every hand-off file of
release-1.0 is byte for byte the one of route-4, apart from the dates in the
GDS structure headers and on the third line of each SPEF file.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``dmap.odb``
     - routed database
   * - ``dmap.gds``
     - layout, with the kit's cell and SRAM layouts merged in
   * - ``dmap.lef``
     - abstract: outline, pins with their antenna figures, and an
       obstruction over Metal1 to TopMetal1
   * - ``dmap.v``, ``dmap_pg.v``
     - netlist without and with the ``VDD`` and ``VSS`` connections, fill
       cells left out (they hold no devices)
   * - ``dmap_slow.lib``, ``dmap_typ.lib``, ``dmap_fast.lib``
     - timing models at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - ``dmap_slow.spef``, ``dmap_typ.spef``, ``dmap_fast.spef``
     - parasitics at the same corners
   * - ``dmap_func.sdc``, ``dmap_shift.sdc``
     - constraints of the functional and scan-shift modes
   * - ``dmap_edec_pins.txt``
     - enhanced link pins from south to north, with edge, position and layer
   * - ``dmap_spares.txt``
     - every spare cell, with its type, place, region and clock net

The SDC files are constraints/dmap.sdc as it reads on the final database in
each mode, written out as plain SDC. They need neither the ``MODE`` variable
nor the sign-off helper that the source file uses, and they go with
``dmap.v`` and the SPEF files. Read back into OpenSTA with those files of
release-1.0, they gave setup +1.126 ns (slow) and hold +0.057 ns (fast) in
mode ``func``, and +6.295 ns and +0.057 ns in mode ``shift``. The flow's own
timing stage of that run gives the same setup slacks and +0.059 ns of
hold. The hold differs because the input delays of the hand-off SDC count
from a reference register, chosen with the three corners loaded together,
whose clock arrives 2 ps ahead of the mean ``core_clk`` arrival at the fast
corner. The reasons for the exceptions stay in constraints/dmap.sdc.

The Liberty models carry the block's clock latency in their arcs, so a top
level that times the block through them needs no block SDC at all. Their
arcs are nominal, so the top level must apply its own OCV derate and
clock uncertainty to them. From release 1.1 the view stage measures each
clock-to-output table on the routed database, at every load index of the
table, and the output pins carry no capacitance of their own, since the
wire to the port is inside the tables. ``make liberty-arcs`` reads every
such arc back against the routed timing. On route-6's views, which the
release-1.1 hand-off set holds, every delay and transition of the 75
outputs agreed within 0.01 ps at all seven loads of each corner (limit
5 ps). The input pins' capacitances no longer include the SDC's 10 fF port
load (``cdec_ext_valid`` reads 0.0046 pF at the slow corner in route-6, against
0.0141 pF in route-4). The readings
of route-4's views and the cause of their error are in the run record
Liberty clock-to-output arcs.

Outline and pins
----------------

.. begin generated: outline

The block is 3,527.52 um wide and 2,203.74 um high, with its origin at the
south-west corner (generated by scripts/integration_tables.py from the LEF
abstract of run release-1.0).

.. end generated: outline

Signal pins sit on the west and east edges on Metal3 and on the north edge
on Metal4, each 0.2 um wide and 0.72 um deep, eight routing tracks apart.
The south edge has none. The abstract blocks Metal1 to TopMetal1 over the
whole block apart from a strip 10.71 um high along the south edge, below the
grid's lowest shape, where the layout holds nothing but its boundary. Only
TopMetal2 may cross the rest.

.. begin generated: edges

Generated by scripts/integration_tables.py from the LEF abstract of run
release-1.0. Positions are pin centres, along y on the west and east edges
and along x on the north edge.

=====  =============================================  =========  =====  ======  ==========  =========
edge   pins                                           direction  count  layer   first (um)  last (um)
=====  =============================================  =========  =====  ======  ==========  =========
west   ``cell_cfg``                                   input      1      Metal3  1,011.36    1,011.36
west   ``cell_data[0]`` to ``cell_data[27]``          input      28     Metal3  1,018.08    1,108.80
west   ``cell_ready``                                 output     1      Metal3  1,112.16    1,112.16
west   ``cell_valid``                                 input      1      Metal3  1,118.88    1,118.88
west   ``core_clk``                                   input      1      Metal3  1,122.24    1,122.24
west   ``cell_clk``                                   input      1      Metal3  1,125.60    1,125.60
west   ``core_rst_n``                                 input      1      Metal3  1,128.96    1,128.96
west   ``cell_rst_n``                                 input      1      Metal3  1,132.32    1,132.32
west   ``test_mode``                                  input      1      Metal3  1,135.68    1,135.68
west   ``scan_en``                                    input      1      Metal3  1,139.04    1,139.04
west   ``scan_in[0]`` to ``scan_in[7]``               input      8      Metal3  1,142.40    1,165.92
west   ``scan_out[0]`` to ``scan_out[7]``             output     8      Metal3  1,169.28    1,192.80
north  ``cdec_ext_data[0]`` to ``cdec_ext_data[11]``  input      12     Metal4  2,117.28    2,159.52
north  ``cdec_ext_ready``                             output     1      Metal4  2,163.36    2,163.36
north  ``cdec_ext_valid``                             input      1      Metal4  2,167.20    2,167.20
north  ``cdec_llr_data[0]`` to ``cdec_llr_data[11]``  output     12     Metal4  2,171.04    2,213.28
north  ``cdec_llr_last``                              output     1      Metal4  2,217.12    2,217.12
north  ``cdec_llr_ready``                             input      1      Metal4  2,220.96    2,220.96
north  ``cdec_llr_valid``                             output     1      Metal4  2,224.80    2,224.80
east   ``edec_*``, order below                        both       101    Metal3  934.08      1,270.08
=====  =============================================  =========  =====  ======  ==========  =========

.. end generated: edges

The west edge has two empty slots, one between ``cell_cfg`` and
``cell_data[0]`` and one between ``cell_ready`` and ``cell_valid``. The
floorplan stage first places ``cell_clk`` and ``cell_rst_n`` there with the
other ``cell_*`` ports and then moves them beside the clock and reset ports.

Enhanced link order
~~~~~~~~~~~~~~~~~~~

The enhanced link's 101 pins lie within the height of the central logic
band, so no macro stands between a pin and its flop. The top level should
route the link across the FFT memories in this order, which avoids
crossings at the block's edge. ``make handoff`` writes the same order with
every pin in ``dmap_edec_pins.txt`` and stops if the final database no
longer matches the floorplan stage's report.

.. begin generated: edec-order

Generated by scripts/integration_tables.py from the floorplan stage's pin
report of run release-1.0. Index 0 is the southernmost pin, and y is
measured from the block's south edge.

========  =============================================  =========  ======  ============  ===========  ==========
index     pins                                           direction  layer   first y (um)  last y (um)  pitch (um)
========  =============================================  =========  ======  ============  ===========  ==========
0 to 47   ``edec_ext_data[0]`` to ``edec_ext_data[47]``  input      Metal3  934.08        1,092.00     3.36
48        ``edec_ext_ready``                             output     Metal3  1,095.36      1,095.36
49        ``edec_ext_valid``                             input      Metal3  1,098.72      1,098.72
50 to 97  ``edec_llr_data[0]`` to ``edec_llr_data[47]``  output     Metal3  1,102.08      1,260.00     3.36
98        ``edec_llr_last``                              output     Metal3  1,263.36      1,263.36
99        ``edec_llr_ready``                             input      Metal3  1,266.72      1,266.72
100       ``edec_llr_valid``                             output     Metal3  1,270.08      1,270.08
========  =============================================  =========  ======  ============  ===========  ==========

.. end generated: edec-order

Supplies and grid
-----------------

The block's grid has Metal1 rails, Metal5 straps across the SRAMs, and
vertical TopMetal1 stripes that are also its supply pins. The SRAMs' array
and periphery supplies both join ``VDD``.

.. begin generated: supply

Generated by scripts/integration_tables.py from the LEF abstract of run
release-1.0. Every shape is a vertical stripe, and x gives the centres of
the westernmost and easternmost stripes.

=======  ======  =========  =======  ==========  ==========  ============  ===========  =================
pin      use     layer      stripes  width (um)  pitch (um)  first x (um)  last x (um)  y (um)
=======  ======  =========  =======  ==========  ==========  ============  ===========  =================
``VDD``  power   TopMetal1  47       5.00        75.00       40.08         3,490.08     11.12 to 2,193.03
``VSS``  ground  TopMetal1  47       5.00        75.00       30.08         3,480.08     10.71 to 2,192.62
=======  ======  =========  =======  ==========  ==========  ============  ===========  =================

.. end generated: supply

The top level joins every TopMetal1 stripe from a TopMetal2 strap above it
and feeds the straps from its own grid. The block's figures assume that
feed:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - feed
     - source
   * - static IR drop
     - 0.066% on ``VDD`` (0.79 mV), 0.098% on ``VSS`` (1.17 mV)
     - every stripe held at its supply over its whole length
     - sign-off ``ir`` check of release-1.0, at 55.25 mW (typical corner,
       sustained workload)
   * - static IR drop, estimate
     - 1.56% on ``VDD``, 1.76% on ``VSS``
     - every stripe fed at three points only, at y = 374.92, 1,101.87 and
       1,828.82 um
     - placement stage of release-1.0, at 130 mW (slow corner, the tool's
       default activity)
   * - DC electromigration
     - at most 0.187 of the kit's DC limit, on Metal1 of ``VDD`` inside a
       cell pin at (2,735.1, 1,255.7) um, taken at the layer's minimum
       width. The Metal1 rails reach 0.106 (``VSS``), Metal5 0.071 and
       TopVia1 0.023
     - every stripe held at its supply over its whole length, as in the
       sign-off IR run, so no current runs along TopMetal1 in this model
     - own electromigration check of release-1.0, on the currents of the
       sign-off IR run, which include the SRAMs' own 12.09 mW

The specification's limit of 3% per rail is shared between the levels,
because their drops add. The chip's own grid therefore has 3% less the
block's drop under the feed it actually gives. With a TopMetal2 strap
across every stripe at least at the three points of the estimate, the block
takes at most 1.76% and leaves 1.24% to the chip. The sign-off figure is
the floor, reached only with straps dense enough to hold each stripe along
its length. At 55.25 mW the block draws about 46 mA from 1.2 V. The
TopMetal1 stripes and the TopVia2 cuts above them were not checked for
electromigration under a fed-at-points supply.

TopMetal2 above the block
-------------------------

TopMetal2 belongs to the chip, and the block has no shape on it (own
TopMetal2 check on the GDS of release-1.0). Whatever the chip draws there, straps
and rings included, must keep the kit's TM2.bR: a TopMetal2 line wider than
5 um keeps 5 um from any other TopMetal2 line where they run side by side
for more than 50 um. Straps that cross the block run side by side for
3.5 mm, so a pair of 10 um ``VDD`` and ``VSS`` straps needs 5 um between
them, not the 2 um of TM2.b. The kit's deck counts TM2.bR among its
recommended rules, which its ``--no_recommended`` and ``--precheck_drc``
switches leave out, so the chip's DRC run must keep them.

A TopVia2 cut is 0.9 um square with 1.06 um between cuts and 0.5 um of
enclosure on both metals, so a 5 um stripe takes two columns of cuts under
each strap that crosses it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - mean latency to the registers, slow / typ / fast (release-1.0)
   * - ``core_clk``
     - 11.36 ns (88 MHz)
     - core PLL
     - 2.380 / 1.535 / 1.056 ns
   * - ``cell_clk``
     - 18.08 ns (55.3 MHz), asynchronous to ``core_clk``
     - equalizer
     - 0.695 / 0.441 / 0.296 ns
   * - both, mode ``shift``
     - 40 ns (25 MHz)
     - tester
     - as above

The trees start at the clock pins. Each port budget below counts from the
mean clock arrival at the block's registers, so a link gets its whole
budget on both sides when the top level clocks the flops at the far end
together with the block's registers, not with its clock pin. In practice
the block's clock pin is a sink whose insertion delay is the mean latency
above. The SDC files name the register nearest the mean and give its
latency at each corner in their header.

In mode ``shift`` both clock ports must come from the tester's one source
and arrive at the block's pins together, because the shift constraints
relate the two clocks with no offset.

Port budgets
------------

Each budget is the share of the clock period that the outside may use, at
either end of a transfer. The minimum input and output delays are 0 ns.
Every input is assumed to
be driven by a ``sg13g2_buf_4`` and every port to carry 10 fF. The
functional budgets are the specification's; the scan budgets and the
shift-mode figures are the project's (release 1.2's signoff/dmap.toml, kept
in signoff/dmap_100mhz.toml).

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside, mode ``func``
     - outside, mode ``shift``
   * - cell input (west)
     - ``cell_valid``, ``cell_cfg``, ``cell_data``, ``cell_ready``
     - ``cell_clk``
     - 45%, 8.136 ns
     - 45%, 18.0 ns
   * - core decoder link (north)
     - ``cdec_*``
     - ``core_clk``
     - 40%, 4.544 ns
     - 40%, 16.0 ns
   * - enhanced decoder link (east)
     - ``edec_*``
     - ``core_clk``
     - 65%, 7.384 ns
     - 65%, 26.0 ns
   * - scan chain 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``cell_clk``
     - 40%, 7.232 ns
     - 40%, 16.0 ns
   * - scan chains 1 to 7
     - ``scan_in[7:1]``, ``scan_out[7:1]``
     - ``core_clk``
     - 40%, 4.544 ns
     - 40%, 16.0 ns
   * - scan enable
     - ``scan_en``
     - ``core_clk``
     - held at 0
     - 40%, 16.0 ns
   * - test mode
     - ``test_mode``
     - none
     - held at 0
     - held at 1
   * - resets
     - ``core_rst_n``, ``cell_rst_n``
     - none
     - asynchronous
     - held at 1

For example, take an enhanced link input at the slow corner of
release-1.0. The decoder's data must reach the pin within 7.384 ns of the
clock edge at the block's registers, which is 2.380 + 7.384 = 9.764 ns
after the edge at the ``core_clk`` pin. An enhanced link output leaves the
last 7.384 ns to the outside, so it is valid at the pin 11.36 - 7.384 =
3.976 ns after the edge at the registers, or 6.356 ns after the edge at the
pin.

Every decoder link port is registered at the pin: each output comes
straight from a flop, and each input reaches its flop through at most one
gate.

Resets
------

Both reset ports are active low and asynchronous. Each is released through
two-flop synchronizers inside the block, so the top level may release them
at any time. ``cell_rst_n`` and ``core_rst_n`` must each stay low for at
least 150 ns with both clocks running (15 ``core_clk`` periods at
10.00 ns, 8.3 ``cell_clk`` periods at 18.08 ns), which covers every
synchronizer and the cell input queue between the clocks.

``core_rst_n`` must also reset both LDPC decoders. Extrinsic beats carry
no cell number, so an old beat returned after the reset would shift every
later prior. After either reset the block discards cells until a
configuration packet arrives, so the equalizer must send a packet ahead of
every window. Gimhae-DMAP interface, section Resets, gives what each reset
does alone.

A core reset alone differs between releases. In release 2.0 the cell input
queue keeps the beats that it takes until ``cell_ready`` falls, up to four
``cell_clk`` cycles after ``core_rst_n`` falls, and parses them after the
release, so the equalizer, which does not see ``core_rst_n``, loses no beat
that it sent after the fall. Only ``cell_rst_n`` empties the queue, so at
power-up both reset ports must be asserted. Releases 1.0 to 1.2 discard
the beats taken in those cycles: a window whose header is among them is
lost whole, and the equalizer cannot tell. With those releases, the top
level should assert ``cell_rst_n`` with ``core_rst_n``, or restart the
equalizer's stream after a core reset.

In mode ``shift`` the reset ports bypass the synchronizers and reach every
register of their domain, so the tester must hold both high while it
shifts.

Scan
----

Full scan uses eight chains, one for the ``cell_clk`` flops and seven for
the ``core_clk`` flops, balanced by length and stitched by location. In mode
``shift`` ``test_mode`` is high, ``scan_en`` opens every clock gate and
selects the scan data, and both clocks run at 25 MHz. Every chain ends on a
flop with a reset, so ``scan_out`` is low or high, never unknown, once the
block is reset in functional use.

.. begin generated: scan

Generated by scripts/integration_tables.py from the placement stage's chain
report of run release-1.0.

=====  ============  ==============  ===============  =====
chain  clock         input           output           flops
=====  ============  ==============  ===============  =====
0      ``cell_clk``  ``scan_in[0]``  ``scan_out[0]``  490
1      ``core_clk``  ``scan_in[1]``  ``scan_out[1]``  698
2      ``core_clk``  ``scan_in[2]``  ``scan_out[2]``  699
3      ``core_clk``  ``scan_in[3]``  ``scan_out[3]``  699
4      ``core_clk``  ``scan_in[4]``  ``scan_out[4]``  698
5      ``core_clk``  ``scan_in[5]``  ``scan_out[5]``  699
6      ``core_clk``  ``scan_in[6]``  ``scan_out[6]``  699
7      ``core_clk``  ``scan_in[7]``  ``scan_out[7]``  699
=====  ============  ==============  ===============  =====

.. end generated: scan

``scan_en`` counts from the ``core_clk`` registers' mean arrival, because
they hold most of its loads and the ``cell_clk`` tree is the shorter one.

What the top level owns
-----------------------

- The route of the enhanced link across the FFT memories to the enhanced
  decoder, in the pin order above, with every repeater inside the 65%
  budget on each side.
- TopMetal2 over the block, with a strap joining every TopMetal1 stripe and
  keeping TM2.bR, and the rest of the supply path down to the stripes.
- The share of the 3% IR drop limit that the block leaves.
- Metal and active fill over the block. The block has no fill of its own,
  and its density rules were not checked.
- The seal ring, and the chip's DRC with the kit's recommended rules kept.
- Antenna rules on the top level's wires into the block's pins, from the
  abstract's antenna figures (Changes in release 1.1).
- The reset of both decoders with ``core_rst_n``, and a configuration
  packet from the equalizer ahead of every window.
- Clock distribution that clocks the far end of each link together with
  the block's registers, and both shift clocks from one source.
