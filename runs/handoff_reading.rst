Hand-off reading, route-4
=========================

The hand-off set of run route-4 was built once with ``make handoff`` and
read once against the final database it came from: the LEF abstract's pins,
the Liberty arcs of the enhanced link, and the link's pin order table. This
is a one-time reading. Its scripts are not part of the flow or of CI, and
they were kept in a scratch folder outside the checkout, beside the
hand-off folder (``$HANDOFF`` below). No session used more than two
threads.

Building the set
----------------

The set was built in a scratch clone of commit e752155, whose ``build/dmap``
held links to route-4's final database, GDS, view files and the floorplan
and scan reports. Route-4 itself ran the flow scripts of commit 23f454b, so
only the hand-off rules and scripts are the later ones. Make was told that
the database, the GDS and the three Liberty views were up to date, so no
flow stage ran::

    make handoff THREADS=2 HANDOFF_DIR=$HANDOFF -o build/dmap/6_final.odb \
        -o build/dmap/6_final.gds -o build/dmap/views/dmap_slow.lib \
        -o build/dmap/views/dmap_typ.lib -o build/dmap/views/dmap_fast.lib

It took 4.5 minutes and closed with ``handoff: 14 files in $HANDOFF``. The
route-4 build folder listed the same files, sizes and times before and
after, except for the files of the electromigration check that route-4's
own checks wrote later (``em_check.rpt``, ``em_geometry.tsv`` and its
log).

.. list-table::
   :header-rows: 1

   * - file
     - route-4 (bytes)
     - route-3 (bytes)
   * - ``dmap.odb``
     - 288,267,643
     - 288,587,865
   * - ``dmap.gds``
     - 125,923,118
     - 125,755,502
   * - ``dmap.lef``
     - 35,311
     - 35,311, the same file
   * - ``dmap.v``
     - 11,813,649
     - 12,205,269
   * - ``dmap_pg.v``
     - 13,421,114
     - 14,005,964
   * - ``dmap_edec_pins.txt``
     - 6,221
     - 6,221, the same file
   * - ``dmap_slow.lib``, ``dmap_typ.lib``, ``dmap_fast.lib``
     - 141,503, 141,498, 141,505
     - 141,503, 141,502, 141,505
   * - ``dmap_slow.spef``, ``dmap_typ.spef``, ``dmap_fast.spef``
     - 72,300,445, 72,300,444, 72,300,445
     - 72,799,427, 72,799,426, 72,799,427
   * - ``dmap_func.sdc``, ``dmap_shift.sdc``
     - 147,148, 147,611
     - 213,848, 214,349

The SDC files shrank because route-4 shares its tie cells. The false paths
from the cell queue take every cell named ``u_cell_fifo/entry*``, and on
route-3 that included a tie cell per flop (for example
``u_cell_fifo/entry[0][0]$_DFFE_PP__1550``, an ``sg13g2_tiehi``).

Abstract against the database
-----------------------------

Every block pin of ``dmap.odb`` was dumped with OpenROAD (name, direction,
signal type, and the layer and rectangle of each shape), and the list was
compared with the PIN blocks of ``dmap.lef``. All 185 pins and 277 shapes agree
in name, direction, use, layer and position to the nanometre. The abstract
is byte for byte the one of route-3, so everything below held for route-3
as well.

- The abstract has no ANTENNA statement, so the top level must take the
  gate area behind each input from the netlist.
- ``core_clk`` and ``cell_clk`` are marked ``USE SIGNAL``. The database's
  own pins are signal pins, and only their nets are clock nets. The Liberty
  views mark both pins ``clock : true``.
- The west edge has two empty slots. ``cell_data[0]`` (1,018.08 um) and
  ``cell_valid`` (1,118.88 um) lie 6.72 um, two pitches, past the pins
  before them. The floorplan stage lists the west pins by the patterns
  ``cell_*``, ``core_clk``, ``cell_clk``, ``core_rst_n``, ``cell_rst_n`` and
  so on. The first pattern also matches ``cell_clk`` and ``cell_rst_n``, so
  both take a slot among the ``cell_*`` pins and are then placed a second
  time beside the clock and reset ports.
- The obstruction over Metal1 to TopMetal1 starts at y = 10.71 um, the
  bottom of the lowest ``VSS`` stripe, not at the south edge. A KLayout
  query of ``dmap.gds`` below that line found one shape, the boundary
  (189/4), so the strip is free in the layout too. The integration notes
  now say so.

Liberty against the routed timing
---------------------------------

At each corner one OpenROAD session loaded ``dmap.odb`` with that corner's
hand-off SPEF and read constraints/dmap.sdc as the view stage reads it
(mode flow, with ``set_driving_cell`` made a no-op). With the clock
uncertainty set to zero, the setup and hold constraints of an input follow
from the slack and the port arrival of its worst path, and the
clock-to-output delay of an output is the arrival at the port for the edge
at the ``core_clk`` pin. Four inputs were compared (``edec_ext_data[0]``,
``edec_ext_data[47]``, ``edec_ext_valid``, ``edec_llr_ready``) and five
outputs (``edec_llr_valid``, ``edec_llr_last``, ``edec_llr_data[0]``,
``edec_llr_data[47]``, ``edec_ext_ready``), rising and falling.

The views are nominal. They match the routed timing only with the 5% OCV
derate removed, and with it kept the slow setup constraint of
``edec_ext_data[0]`` reads -1.431 ns instead of -1.534 ns. Without the
derate, the input constraints agree to 0.01 ps at every corner:

.. list-table::
   :header-rows: 1

   * - corner
     - ``edec_ext_data[0]`` rising, setup / hold (ns)
     - ``edec_llr_ready`` rising, setup / hold (ns)
     - ``edec_llr_valid`` rising at 1 fF, routed / Liberty (ns)
     - the same at 23.4 fF (ns)
   * - slow
     - -1.5342 / 1.6121 in both
     - 0.0777 / 1.3724 routed, 0.0778 / 1.3724 Liberty
     - 3.3411 / 3.3406
     - 3.3974 / 3.4436
   * - typ
     - -1.0211 / 1.0650 in both
     - -0.0624 / 0.9162 in both
     - 2.1403 / 2.1404
     - 2.1768 / 2.2066
   * - fast
     - -0.7309 / 0.7603 in both
     - -0.1473 / 0.6782 routed, -0.1474 / 0.6782 Liberty
     - 1.4730 / 1.4733
     - 1.4968 / 1.5161

The output tables do not follow the routed timing as closely. At their
first point (1 fF) the delays of all five outputs agree within 2 ps. At
23.4 fF every one reads 41 to 47 ps (slow), 25 to 30 ps (typ) or 17 to
20 ps (fast) above the routed delay. On ``edec_llr_valid`` and
``edec_llr_data[0]``, which were read over the whole table, the Liberty
transition at 1 fF is 23 to 60 ps shorter than the routed one, and at every
later point up to 300 fF the transitions agree exactly while the rising
delay stays 46 ps (slow), 30 ps (typ) or 19 ps (fast) above. The error is
on the safe side for the top level's setup, and its cause was not found
in this reading. A later reading found it (Liberty clock-to-output arcs,
route-4): the SDC's port load stayed in each net's reduced parasitics, and
this reading's routed side was taken with the same stale load. The views were left as the view stage wrote them.

Pin order table against the abstract
------------------------------------

``dmap_edec_pins.txt`` has 101 rows. Taken in order, they are the east-edge
pins of the abstract sorted from south to north, and every row's name,
direction, edge, y (to the nanometre) and layer agree with the abstract.
The pins run from 934.08 um to 1,270.08 um at a pitch of 3.36 um, all on
Metal3. The hand-off stage had also compared the final database's order
with the floorplan stage's report, and the table is byte for byte that of
route-3.

SDC read-back
-------------

For the integration notes, both mode SDCs were read into OpenSTA with
``dmap.v`` and the three SPEF files, all corners at once:

.. list-table::
   :header-rows: 1

   * - worst slack (ns)
     - hand-off read-back
     - flow timing stage
     - sign-off ``slack`` check
   * - func, setup, slow
     - +1.126
     - +1.126
     - +1.125
   * - func, hold, fast
     - +0.057
     - +0.059
     - +0.058
   * - shift, setup, slow
     - +6.295
     - +6.295
     - +6.295
   * - shift, hold, fast
     - +0.057
     - +0.059
     - +0.058

The worst hold path is the same in the read-back and in the flow
(``edec_ext_data[5]``). Its input delay counts from the hand-off SDC's
reference register, which sits 2 ps ahead of the mean ``core_clk`` arrival
at the fast corner (1.054 against 1.056 ns in the file's header). The same
script on route-3's set gave +1.054 and +0.048 ns in mode func, the figures
its notes gave.

OpenSTA found 466 drivers without parasitics (476 on route-3). All of them
drive nets with no load: 218 dummy clock loads, 32 unused SRAM read bits
(``A_DOUT[28]`` to ``[31]`` and ``[60]`` to ``[63]`` of the four window
macros) and 216 cell outputs that drive nothing, such as
``u_writeback/_604_``. Those cells were not examined further.

Not read
--------

The Liberty's clock tree path arcs, its arcs of the west and north ports,
its capacitances and the netlist with supply pins were not compared with
anything. The GDS was read only for the strip below the obstruction.
