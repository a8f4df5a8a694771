Abstract antenna figures, route-4
=================================

The hand-off abstract ``dmap.lef`` is the final stage's abstract
(``write_abstract_lef -bloat_occupied_layers``) with antenna figures added
to every signal pin by ``scripts/lef_antenna.py``, and with ``core_clk`` and
``cell_clk`` marked ``USE CLOCK``. Supply pins are left as written. The
figures describe the block's side of each pin's net in the final database,
in the statements that the kit's own cell and SRAM LEFs use:

.. list-table::
   :header-rows: 1

   * - statement
     - value
   * - ``ANTENNAMODEL OXIDE1``, then ``ANTENNAGATEAREA`` on the pin's layer
     - sum over the net's sink pins of the largest ``ANTENNAGATEAREA`` of
       each sink's master pin, as OpenROAD's antenna checker takes it
   * - ``ANTENNADIFFAREA`` on the pin's layer
     - sum of ``ANTENNADIFFAREA`` over the net's drivers and antenna diodes
   * - ``ANTENNAPARTIALMETALAREA`` per routing layer
     - width times centreline length of every routed segment on the layer,
       at the non-default rule's width where the segment has one, plus the
       patch rectangles on that layer
   * - ``ANTENNAPARTIALCUTAREA`` per cut layer
     - cut area of every via on the net

Line-end extensions, via landing pads and the pin shape itself are not
counted, so each metal figure lies below the drawn area by about the square
of the wire width per segment end. The masters' areas come from the
database, whose cell LEF is the platform's copy. Its ANTENNA lines are
identical to those of the kit's ``sg13g2_stdcell.lef``, and the two SRAM
LEFs are the kit's files unchanged.

Generation
----------

The generator ran through its rule in ``flow/handoff.mk``, with
``BUILD`` set to a scratch folder that linked route-4's ``6_final.odb`` and
``views/dmap.lef``, and with make told that the database was up to date::

    make THREADS=1 BUILD=$SCRATCH/build/dmap HANDOFF_DIR=$SCRATCH/handoff \
        -o $SCRATCH/build/dmap/6_final.odb $SCRATCH/handoff/dmap.lef

It took 6.4 s at a peak of 0.68 GB and printed::

    lef_antenna: 108 inputs, 75 outputs, 2 clock pins, diodes on 1 pin nets, written to .../handoff/dmap.lef

The abstract grew from 35,311 to 83,810 bytes. A second call printed
``stage handoff_lef: up to date``.

Reading back into OpenROAD
--------------------------

OpenROAD's ``read_lef`` read the new abstract after the kit's technology
and cell LEFs with no warning and no error, and again after the platform's
technology LEF alone. The master ``dmap`` has 185 pins, and ``core_clk`` and
``cell_clk`` read back with signal type ``CLOCK``. Writing the library out
again with odb's own LEF writer gave the same 108 ``ANTENNAGATEAREA``, 76
``ANTENNADIFFAREA``, 397 ``ANTENNAPARTIALMETALAREA`` and 397
``ANTENNAPARTIALCUTAREA`` statements, value for value, so the reader keeps
all four kinds.

OpenROAD's antenna checker uses only part of them. A small top level was
built with the block placed and a 200 um Metal4 wire on
``cdec_ext_data[0]``, and ``check_antennas`` reported a partial and
cumulative area ratio of 365.82 on Metal4 against a limit of 200. That is
the top-level wire alone (39.95 um2 once its overlap with the pin is taken
off) over the pin's gate area of 0.1092 um2. The 2.796 um2 of metal behind the pin inside
the block would have raised it to 391.4. A 100 um Metal3 wire on
``scan_en`` gave a required ratio of 40,308, the kit's piecewise limit at
the 2.0154 um2 of diode diffusion, so the diffusion area is used as well.
With the plain abstract the same top level reported no violation, because
the pin had no gate area to judge the wire against. The partial metal and cut areas are therefore for
tools that read them, and OpenROAD at the top level judges only the top
level's own wire.

Three pins against the database
-------------------------------

For three pins the figures were read again by other means. An OpenROAD Tcl
session on ``6_final.odb`` listed each net's instance pins with their
masters, the areas of those master pins were taken from the text of the
kit's cell LEF, and the routing was read from the net's entry in route-4's
``6_final.def`` (segments, patches and vias by layer). Metal2 to Metal5
are 0.2 um wide, every via cut on these nets is 0.19 x 0.19 um
(0.0361 um2), and every patch is 0.2 x 0.57 um (0.114 um2). Of the 57 nets
that received the 114 diodes of ``repair_antennas``, ``scan_en`` is the only
pin net.

``scan_en`` (input, Metal3), sinks ``ANTENNA_29/A`` (``sg13g2_antennanp``)
and ``wire15409/A`` (``sg13g2_buf_8``):

.. list-table::
   :header-rows: 1

   * - figure
     - LEF value (um2)
     - database reading
   * - ``ANTENNAGATEAREA``
     - 0.7254
     - ``sg13g2_buf_8`` A: 0.7254
   * - ``ANTENNADIFFAREA``
     - 2.0154
     - ``sg13g2_antennanp`` A: 2.0154
   * - ``ANTENNAPARTIALMETALAREA`` Metal2
     - 0.282
     - 0.84 um x 0.2 um + one patch = 0.168 + 0.114
   * - ``ANTENNAPARTIALMETALAREA`` Metal3
     - 0.594
     - 2.40 um x 0.2 um + one patch = 0.480 + 0.114
   * - ``ANTENNAPARTIALMETALAREA`` Metal4
     - 3.054
     - 14.70 um x 0.2 um + one patch = 2.940 + 0.114
   * - ``ANTENNAPARTIALMETALAREA`` Metal5
     - 181.824
     - 909.12 um x 0.2 um
   * - ``ANTENNAPARTIALCUTAREA`` Via1 to Via4
     - 0.0722 each
     - two vias on each cut layer

``cdec_llr_data[0]`` (output, Metal4), driver ``output14919/X``
(``sg13g2_buf_1``):

.. list-table::
   :header-rows: 1

   * - figure
     - LEF value (um2)
     - database reading
   * - ``ANTENNADIFFAREA``
     - 0.7086
     - ``sg13g2_buf_1`` X: 0.7086
   * - ``ANTENNAPARTIALMETALAREA`` Metal2
     - 0.114
     - no segment, one patch
   * - ``ANTENNAPARTIALMETALAREA`` Metal3
     - 0.288
     - 1.44 um x 0.2 um
   * - ``ANTENNAPARTIALMETALAREA`` Metal4
     - 2.352
     - 11.76 um x 0.2 um
   * - ``ANTENNAPARTIALCUTAREA`` Via1, Via2, Via3
     - 0.0361 each
     - one via on each cut layer

``core_clk`` (input, Metal3, ``USE CLOCK``), a clock net under the
non-default rule ``CTS_NDR_0``, whose Metal2 and Metal3 widths equal the
default 0.2 um, with one sink ``wire15425/A`` (``sg13g2_buf_16``):

.. list-table::
   :header-rows: 1

   * - figure
     - LEF value (um2)
     - database reading
   * - ``ANTENNAGATEAREA``
     - 1.4508
     - ``sg13g2_buf_16`` A: 1.4508
   * - ``ANTENNAPARTIALMETALAREA`` Metal2
     - 18.678
     - 92.82 um in six segments x 0.2 um + one patch = 18.564 + 0.114
   * - ``ANTENNAPARTIALMETALAREA`` Metal3
     - 208.224
     - 1,041.12 um in three segments x 0.2 um
   * - ``ANTENNAPARTIALCUTAREA`` Via1
     - 0.0361
     - one via
   * - ``ANTENNAPARTIALCUTAREA`` Via2
     - 0.1805
     - five vias

All three agree. A scratch script then read all 183 signal pins the same
way, from the DEF and the kit's LEF text alone, and none differed from the
abstract. It counts metal by the same rule as the generator, so it checks
the reading of the database and the arithmetic, not the choice of what is
counted.

Bad inputs
----------

Each of these inputs stopped the generator with exit status 1, and the
output was removed:

.. list-table::
   :header-rows: 1

   * - input
     - message after ``lef_antenna: FAIL``
   * - abstract with ``cdec_ext_data[0]`` renamed ``cdec_ext_data[99]``
     - ``pin cdec_ext_data[99] of the abstract is not in the database``
   * - abstract with ``SHAPE ABUTMENT ;`` inside a ``PORT``
     - ``.../unparsed.lef:17: unparsed line in state port: SHAPE ABUTMENT ;``
   * - abstract cut off after 600 lines
     - ``.../truncated.lef: ends in state port, without END LIBRARY``
   * - the generator's own output as its input
     - ``.../dmap.lef:16: pin cdec_ext_data[0] already has antenna figures``
   * - database path that does not exist
     - ``missing or empty input .../none.odb``
   * - only ``core_clk`` named as a clock
     - ``pin cell_clk: net cell_clk is CLOCK in the database, but the pin is
       not named as a clock``
   * - ``scan_en`` named as a clock as well
     - ``pin scan_en: net scan_en is SIGNAL in the database, but the pin is
       named as a clock``
   * - database copy with ``cell_valid`` disconnected
     - ``pin cell_valid has no net``
   * - database copy with an added master without antenna data on
       ``cell_valid``
     - ``net cell_valid: sink probe_sink_0/A (probe_sink) has no gate area
       in its LEF``

Through make, the renamed pin ended with ``make: *** [flow/handoff.mk:29:
.../handoff/dmap.lef] Error 1``.

Not checked
-----------

The abstract has no ``ANTENNAMAXAREACAR``, side areas or ``OXIDE2`` data.
No top-level tool other than OpenROAD was tried, so it is not known how
another checker combines the partial metal and cut areas with its own
wires. The patch rectangles are read from the wire's encoded data, because
the Python binding does not return them, and this was checked only against
the 49 patches on route-4's pin nets. No net in route-4 joins two block
pins, carries a junction, a short, a virtual wire or a generated via, or
ends at an SRAM pin, so those paths of the generator have not run.
