Gimhae-DMAP plan
================

Gimhae-DMAP is the soft demapper between the equalizer and the two LDPC
decoders of an ATSC 3.0 receiver with layered-division multiplexing. A robust
QPSK core layer and an enhanced layer with 16 non-uniform levels per
dimension are superposed at a configured injection level. For each dimension
of each cell the block forms the 32 composite levels, computes a max-log metric for
every one, and sends the extrinsic LLR of each of the five bits to the decoder
that owns it. The decoders return extrinsic values, which become the priors
of the next pass over the same window. This is the port of the block from
sky130 to IHP SG13G2. The sky130 build stays as a synthesis reference made
from the same RTL.

Release 2.0 is the 100 MHz grade of the block: release 1.2's function, with
``core_clk`` at 10.00 ns instead of 11.36 ns, on new base layers. It is a
drop-in for release 1.2 at the chip's top level and at both decoders, cycle
for cycle, with the same outline, pins and pin order (Timing budget at
100 MHz).

What is seen at the ports, including the exact arithmetic, is in
doc/interface.rst. This document derives the sizes, budgets and the
floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - cell input FIFO and packet parser
     - ``cell_clk`` to ``core_clk``
     - asynchronous FIFO of 16 entries (29 bits, Gray pointers), parser for
       cells and configuration packets, window fill writes
   * - window sequencer
     - ``core_clk``
     - window ping-pong, per-window configuration, composite level tables
       (two, one per window memory), pass loop, read issue, per-cell
       write-back interlock
   * - metric lanes
     - ``core_clk``
     - 16 lanes; lane ``n`` scores levels ``n`` and ``n + 16`` of the current
       dimension
   * - max-log reducer
     - ``core_clk``
     - best metric per bit at 0 and at 1 over the cycle's lanes, then the
       merge into the running maxima
   * - LLR output and prior write-back
     - ``core_clk``
     - extrinsic LLR and clip, output queues, extrinsic skid buffers, 6-to-4
       bit clip and masked writes into the prior memories

Fixed-point scale
-----------------

The metric of a level is ``1024 * A(l) - rel * d * d`` and one LLR unit is
1024 metric units. The priors enter at the same scale, and the LLR is rounded
back by ten bits at the output, so the lanes and the output stage cannot
disagree about the scale.

Ten bits were chosen from the formats. A sample has ten bits (-512 to 511), and
the 32 composite levels of a dimension are some 20 to 40 sample units apart.
The reliability ``rel`` has eight bits and is set by the equalizer as
``1024 / (2 * sigma^2)`` in sample units, so ``rel`` from 1 to 255 covers a
noise deviation from about 23 down to 1.4 sample units. Take the case of
``rel`` = 64 and ``y`` = 104 between two levels at 100 and 116. The squared
distances are 16 and 144, the metrics differ by 64 x 128 = 8,192, and the
LLR is 8. Five priors of up to 7 units then move the metrics by up to 35 LLR
units, enough to decide such a bit, while a sample sitting on a level still
saturates at 31. A coarser scale, for example no shift at all, would clip
nearly every LLR and leave later passes with nothing to add.

The widths follow: ``d`` has 11 bits, ``d * d`` 20 bits, ``rel * d * d`` 28
bits, and the metric 30 bits signed, since ``1024 * 35`` fits in 16. The
difference ``D`` of two metrics less the scaled prior needs 31 bits.

Throughput
----------

A dimension has 32 levels. With 16 lanes it takes two cycles, so a cell
takes four and a pass of 8,100 cells takes 32,400 cycles. Four passes take
129,600 cycles. The channel's peak of 5.4 Mcells/s gives a window every
8,100 / 5.4 MHz = 1.5 ms, which is 132,000 ``core_clk`` cycles at release
1.x's 88 MHz. The specification keeps 132,000 cycles as the bound at
100 MHz, where the same cycles take 1.32 ms and leave the decoders' back
pressure 12% of the window. That leaves 2,400 cycles for three pass
turnarounds, 800 each.

Pass ``p + 1`` starts as soon as pass ``p`` has issued its last read, and
each of its reads waits until that cell's priors from pass ``p`` are
written. The core codeword is the whole window, so the core decoder returns
nothing until the pass's last LLR beat, which reaches the port 13 cycles
after its read. Its first extrinsic beat is registered at the pin, passes
the skid buffer and is written three cycles after it arrives. So the first
read of the next pass waits about 13 + 700 + 4 cycles when the decoder takes
700 cycles, which leaves some 80 cycles of each 800 spare. After that beat,
write-back runs at up to three beats in four cycles, since each read takes
the prior memories for one cycle, and reads at one cell per four, so the
reads never wait again in that pass.

From 17 to 24 lanes a dimension still takes two cycles, so more lanes buy
nothing. From 12 to 15 lanes a dimension takes three cycles, a cell six, and
only two passes fit; the merge would also need two more cycles and break the
latency bound. So the design uses 16 lanes. The lane array and reducer are
written for any count from 12 to 24, and the sequencer's cycles per cell
follow from it.

Pipeline
--------

Each row gives the registers loaded at the end of that cycle, counting from
the cycle in which a cell's reads are issued.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - window, enhanced-prior and core-prior reads issued together
   * - 1
     - SRAM data captured in flops at the macro outputs
   * - 2
     - sample, reliability and priors selected and registered into
       distribution flops, one copy for every four lanes
   * - 3
     - distance, and each level's prior term from the priors and its label
   * - 4
     - square
   * - 5
     - reliability product plus prior term, which is the metric
   * - 6 to 7
     - best metric per bit at 0 and at 1 over the cycle's 16 lanes
   * - 8 to 11
     - merge into the running maxima, one lane cycle each (I in 8 and 9, Q
       in 10 and 11)
   * - 12
     - extrinsic LLR, rounding and clip into the pin register

The beat is valid at the port in cycle 13, one cycle inside the bound of 14
that the decoders' pass schedule assumes. An assertion in the RTL checks the
distance. The merge is a compare and select of one 30-bit metric, alone in
its cycle, because it closes a loop over the four lane cycles of a cell.

Output queues and credit
------------------------

The sequencer issues a cell only when both output queues will have room for
it, counting the cells already in flight. A cell leaves the queue, with the
link ready, 13 cycles after its read, and the freed entry is seen by the
issue logic two cycles later. The credit loop is therefore 15 cycles, and at
one cell every four cycles four entries keep the pipeline full. Each queue
has eight entries, so four more ride out short drops of ready without
stopping reads. A two-entry queue would allow only two cells in flight and
nearly halve the throughput.

Memories
--------

All seven memories are the kit's single-port RM_IHPSG13_1P macros with a
bit mask, behind wrappers. Each cell is read once per pass from each memory
that holds it, so every cell has the same read-to-LLR latency.

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - contents
     - packing
   * - window 0
     - 2 x 2048x64
     - 8,100 cells of 28 bits
     - 2 cells a word, cells 0 to 4,095 in the first macro
   * - window 1
     - 2 x 2048x64
     - as window 0
     - as window 0
   * - enhanced priors
     - 2 x 2048x64
     - 8 x 4 bits a cell
     - 2 cells a word
   * - core priors
     - 1 x 1024x64
     - 2 x 4 bits a cell
     - 8 cells a word

Fill writes and write-back beats use the bit mask, so no word is read,
modified and written back. The fill writes the window that is not being
demapped, so it never meets a read. A write-back beat that meets a read of
the same prior macro waits one cycle.

At the slow corner the 2048x64 macro's clock-to-output is 9.0 to 9.3 ns,
and 9.6 ns with the 5% derate, against a period of 10.00 ns less 0.30 ns of
uncertainty. The read data therefore goes straight into a flop at the macro
pins, and the macros are clocked about 0.8 ns ahead of the registers, which
also covers most of their input hold time of up to 1.05 ns. Delay cells take
the rest. A_DLY is tied high and the BIST pins are tied off in the wrapper.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``core_clk``
     - 10.00 ns (100 MHz); 11.36 ns (88 MHz) in release 1.x
     - core PLL
   * - ``cell_clk``
     - 18.08 ns (55.3 MHz)
     - equalizer, asynchronous to ``core_clk``
   * - both, in mode ``shift``
     - 40 ns (25 MHz)
     - tester

The only data crossing is the cell FIFO. Its Gray pointers, and each reset
port seen from the other domain, pass through two-flop synchronizers, and
each crossing is bounded by a maximum delay of one ``core_clk`` period.

Each reset port clears its own domain asynchronously through a reset
synchronizer. The FIFO, the parser and the window fill form a group, and each
side of the group acts on its own clock from synchronized copies of both
ports. Either port stops the FIFO (``cell_ready`` low, no pop) and clears the
parser and the fill; only the cell reset clears the FIFO's pointers. The beats
that the cell side takes before it sees a core reset therefore stay queued and
are parsed after the release. The Gray pointers are kept free of any
asynchronous clear, because a pointer that jumped between clock edges could
be read through a synchronizer as entries that were never written. The
minimum reset length of 150 ns covers the worst case, in which one side sees
the reset three cycles late and then needs three cycles of the other clock
to see the cleared pointer, about 100 ns in all.

One case is left to the synchronizers' resolution. When ``core_rst_n`` falls
just before a ``core_clk`` edge, the core side may see it one cycle late. If a
``cell_clk`` edge in the same short interval takes a beat whose pointer the
core side sees in time, the parser takes that beat before it stops and the
beat is dropped with the parser's state. The fall, the taking edge and the
late resolution must all meet within one flop's resolution window of the same
``core_clk`` edge. RTL simulation does not model this, and no test covers it.

Mode ``func`` has ``test_mode`` and ``scan_en`` at 0. Mode ``shift`` has
``test_mode`` at 1, both clocks at 40 ns and ``scan_en`` timed. In test mode
the reset synchronizers pass the reset port straight through and every clock
gate is opened by ``scan_en``. Full scan uses eight chains: chain 0 holds the
``cell_clk`` flops and chains 1 to 7 the ``core_clk`` flops, balanced by
length and stitched by location. No chain ends on a synchronizer's first
stage, and every chain ends on a flop with a reset, so that ``scan_out`` is
known after reset in functional use. ``scan_en`` reaches about 5,400 scan
flops and clock gates through its own buffer tree of four levels, built by
location after placement. Left to the resizer, the same net became one
string of over a hundred buffers, which missed the shift budget by 15 ns.

Clock gates sit on the lanes and reducer, which are stopped while no cell is
in flight, on each window's configuration registers, and on the composite
level tables.

Timing budget at 100 MHz
------------------------

The decoder links keep release 1.x's outside delays in ns. The decoders'
late ports and the top level's route across the FFT memories are fixed
delays that do not speed up with this block, so a budget scaled with the
period would give the east link 6.50 ns outside and let a block pass that
misses by up to 0.88 ns in the chip. The cell input keeps 45% of its
unchanged period, and scan shift keeps release 1.x's own fractions of the
40 ns shift period. constraints/dmap.sdc sets the periods and these budgets
once, at its top. Budgets count from the mean clock arrival at the
registers.

.. list-table::
   :header-rows: 1

   * - interface
     - outside, release 1.x
     - outside, release 2.0
     - left inside at 10.00 ns
   * - ``edec_*``, east
     - 65%, 7.384 ns
     - 7.384 ns
     - 2.616 ns
   * - ``cdec_*``, north
     - 40%, 4.544 ns
     - 4.544 ns
     - 5.456 ns
   * - ``cell_*``, west
     - 45% of 18.08 ns
     - the same, 8.136 ns
     - 9.944 ns
   * - crossings and asynchronous inputs
     - at most 11.36 ns
     - at most 10.00 ns
     -

Setup uncertainty is 3% of each period (0.300 ns on ``core_clk``) and hold
uncertainty 50 ps. Every register-to-register path loses the whole 1.36 ns
of the shorter period, of which 0.04 ns comes back in uncertainty, and the
east link keeps 2.316 ns after uncertainty between pin and flop. Release
1.2's worst east path (``edec_llr_ready`` through an input buffer and a NAND2
into the enhanced queue's ``reserved`` count) takes 2.708 ns inside, so
every link input must reach its flop through one gate level, and no link
input may drive a clock-gate enable. The SRAM read is the other tight
path. With ideal clocks the 2048x64's read data arrives 9.47 ns after the
edge, derated, where the capture flop needs it by 9.36 ns, so the macros'
clock lead over the register tree carries it (0.78 to 0.85 ns in release
1.1). runs/timing_10ns.rst gives release 1.2's routed database and the
folded RTL's placement timed at 10.00 ns, sorted by cause.

Size
----

The specification planned about 32,000 instances. That estimate did not
hold at ``LANES`` = 16. Synthesis of the frozen RTL gives 46,833 cells, and
scan, the clock tree, repair and hold buffers, tie cells and antenna diodes
bring the final netlist of run route-4 to 53,567 cells without fill. Fewer
lanes would break the latency bound (Throughput). Release 1.1 adds 818
spare cells (Spare cells) and the 343 tie cells that their inputs need, and
run route-6 has 54,725 cells without fill, 53,907 without the spares. So
54,725 at 16 lanes is the corrected planned size, of which 53,564 are the
design's own (53,567 in route-4; the remaining difference is in repair and
antenna diodes, 72 against 114).

Tie cells
~~~~~~~~~

Every flop without a reset ties its ``RESET_B`` high, and a few constant
inputs are tied low, which makes 6,319 tie loads. The floorplan stage first
gives each load a tie cell of its own, and after global placement the loads
share them (flow/tie_share.tcl). A tie cell drives at most eight loads, the
library's default fanout limit, all inside one 40 um tile. A ``RESET_B`` pin
is 4.8 fF at the slow corner, and Metal2 carries about 0.09 fF/um, so a full
group with 200 um of wire stays near 60 fF, a fifth of the library's default
capacitance limit of 0.3 pF. The net never switches and the tie cell has no
timing arc, so no slew is computed on it. The fanout limit is the one that
binds.

In route-4 this cut the tie cells from 6,327 (45,919 um2) to 1,423
(10,328 um2). The largest group spans 77.7 um by half-perimeter and the mean
is 38.6 um.

Floorplan
---------

The seven macros take 3.21 mm2. The outline is a 1.6:1 rectangle at 52%
utilization of cells and macros, fixed at RTL freeze from the measured cell
area. RTL freeze is declared with the RTL of run route-3, whose netlist after
the scan swap had 0.766 mm2 of cells, counting one tie cell for each tie
load as the floorplan stage then placed them. The die height ``H`` follows
from

    (1.6 H - 2 mx) (H - 2 my) = (0.766 + 3.214) mm2 / 0.52

with core margins ``mx`` of 21 sites (10.08 um) and ``my`` of three rows
(11.34 um), rounded to whole sites and rows. That gives a core of
3,507.36 x 2,181.06 um and a die of 3,527.52 x 2,203.74 um, which is the
block's outline from now on. The floorplan stage takes these sizes as fixed
inputs and stops when the cells no longer fit the rows at the global
placement's target density of 0.5. With shared tie cells the cells now fill
less of the core than at freeze, and the outline is kept. A later RTL change
that needs another outline must come with a reason from a report or a
failing test, and the outline must then be set again on purpose.

The macros stand in two rows against the north and south core edges, with
their pin edges facing a central logic band. The window memories are at
the west end beside the cell input and the sequencer, the enhanced priors at
the east end flush with the east edge, beside the enhanced link's pins and
flops, and the core priors in the south row. The north row leaves a gap
between the window memories and the enhanced priors for the core link's pins
and flops.

::

    north                   cdec_* pins
    +--------+--------+--------------------+--------+
    |   W0   |   W1   |  core link flops   |  EP0   |
    | pins v | pins v |                    | pins v |   east
    +--------+--------+                    +--------+   edec_* pins
    | cell   FIFO  fill | lanes | reducer | LLR out   |
    | pins   parser seq |       |         | write-back|
    +--------+--------+--------+--------+-----------+
    |   W2   |   W3   |   CP   |  EP1   |
    | pins ^ | pins ^ | pins ^ | pins ^ |
    +--------+--------+--------+--------+   south

Signals route on Metal1 to Metal5. The grid has Metal1 rails, horizontal
Metal5 stripes that also cross every macro's Metal4 supply pins, and
vertical TopMetal1 stripes that carry the block's supply pins. TopMetal2 is
left to the chip. The static IR drop must stay within 3% on each rail.

Spare cells
-----------

The base layers carry spare cells, so that a logic fix after tape-out can be
made in metal alone. They are sized for a change of up to about 100 gates
and 16 flops, most likely in the LLR output and prior write-back path or in
one of the two decoder links. The placement stage adds them after global
placement (flow/spares.tcl), in two kinds of cluster.

.. list-table::
   :header-rows: 1

   * - cluster
     - where
     - cells
   * - grid
     - a staggered grid over the free core, 200 um apart in each row, four
       rows to the logic band, each row reaching both core edges; a point
       inside a macro moves out past a 15 um halo, and a point with no logic
       within 150 um is dropped
     - ``inv_2``, ``nand2_1``, ``nor2_1``, ``a21o_1`` (AND-OR), and an
       ``xor2_1`` or a ``mux2_1`` in turn; every eighth also an
       ``sdfrbpq_1``
   * - site
     - the centre of the cells of the core LLR queue and core link, the
       enhanced LLR queue and output, the enhanced link, the write-back
       datapath and the reducer
     - two each of ``inv_2``, ``buf_2``, ``nand2_1``, ``nor2_1``,
       ``mux2_1``, ``xor2_1`` and ``a21o_1``, and four ``sdfrbpq_1``

The grid's row pitch is the band's height over four (232 um), so a point
halfway between two clusters is at most about 140 um from one. The placement
stage measures the distance from every logic cell to its nearest cluster and
stops if one is over 150 um. The five site clusters hold 70 gates and 20
flops beside the likeliest places, and the grid clusters around them add
five gates each within reach.

In run route-6 the spares are 818 cells: 142 grid clusters and five site
clusters, 780 gates (152 each of ``inv_2``, ``nand2_1``, ``nor2_1`` and
``a21o_1``, 81 ``xor2_1``, 81 ``mux2_1``, 10 ``buf_2``) and 38 flops, of
which one is on ``cell_clk``. They take 10,389 um2, and their 1,783 tied
inputs add 343 tie cells (about 2,490 um2), so the block's cell area rose by
12,579 um2 (1.5%) from route-4 to 843,491 um2. At placement the farthest
logic cell stood 144.5 um from a cluster. runs/spares.rst gives the count by
region.

Every spare input is tied, low for logic inputs, ``D``, ``SCE`` and ``SCD``
and high for ``RESET_B``. The spares' inputs first go to two temporary tie
cells, and the shared tie step (Tie cells) then regroups them with the
design's own tie loads, at most eight loads to a tie cell inside a 40 um
tile. Outputs are left open. The spares' supply pins are joined in the final
stage, because ``global_connect`` leaves ``dont_touch`` cells out. Their
rails abut the grid's Metal1 rails in any case. Spare gates are
``dont_touch`` from the
placement stage on, spare flops from the end of the clock tree stage, and
every spare is locked after the placement stage's legalization, so no later
repair, legalization or ECO removes, resizes or moves one. The ECO stage
returns every locked cell to placed once its own legalization is done, and
no stage after it legalizes. ``make spares`` holds the final database to
the placement stage's places.

The spare flops hang on the clock tree of their domain: ``cell_clk`` inside
the box of the ``cell_clk`` registers and ``core_clk`` elsewhere. The tree
builder then balances them with the registers around them. A fix that uses
one only rewires ``D``, ``Q`` and the reset, and its clock arrives with the
skew that the tree was built and signed off with. A flop with a tied clock
would need a new wire from a leaf buffer, which adds load to a balanced net
in a change where the tree can no longer be rebuilt. The cost is one clock
pin of load a spare flop and its clock power. The spare flops are on no scan
chain, so a flop that a fix uses is outside scan.

Erasure code
------------

Release 1.2 made an extrinsic field of -32 an erasure that is written as
prior 0 (doc/interface.rst, Erasure code) as ECO 1, in metal on 50 of release
1.1's spare cells. Release 2.0 has the rule in the RTL: each field's clip in
``dmap_ext_link`` tests for ``100000`` ahead of its limits. The spare-mapping
script of that ECO stays as scripts/spare_eco.tcl, the pattern for a later
metal-only ECO on release 2.0's spares. It takes the nearest free spare of
each kind to a change, moves the loads, routes the changed nets again between
``global_route -start_incremental`` and ``-end_incremental`` and mends antenna
faults in metal. runs/release_1_2.rst records the ECO as it was made.

Kit-dependent settings
----------------------

Between the kits the RTL differs only in the memory and clock-gate wrappers
(``rtl/ihp`` and ``rtl/sky130``), which instantiate the kit's SRAM macros
and clock-gate cell. Everything else that depends on the kit is set up by
script. flow/kit.tcl finds the views under the kit's root
(``$PDK_ROOT/ihp-sg13g2``, ``$PDK_ROOT/sky130A``) and in the ORFS platform
folder, whose ``config.mk`` it evaluates with make, and the layout stages
query sizes, layers and pins from the LEF and Liberty that they read. The few
names that cannot be looked up stand in flow/kit_ihp.tcl and
flow/kit_sky130.tcl, each with its reason. The sky130 kit is only
synthesized, so its file holds no more than the reference needs.

.. list-table::
   :header-rows: 1

   * - setting
     - IHP SG13G2
     - sky130
     - how it is found
   * - memory and clock-gate mapping
     - RM_IHPSG13_1P macros and ``sg13g2_slgcp_1`` in ``rtl/ihp``
     - 512 x 32 tiles and ``sky130_fd_sc_hd__sdlclkp_1`` in ``rtl/sky130``
     - IHP: a macro is a name in the RTL, netlist or DEF that has a LEF in
       the PDK's SRAM library. sky130: the tiles that the kit folder models,
       with their view in the PDK's SRAM library
   * - cell Liberty for synthesis
     - platform ``sg13g2_stdcell``, slow view
     - PDK ``sky130_fd_sc_hd``, ``ss_100C_1v60``
     - IHP: the platform's ``SLOW_LIB_FILES``, the same file that placement,
       routing, the flow's timing and the sign-off read (revision 0.1.3; the
       PDK's own copy is 0.1.4). The synthesis log names the file. sky130:
       typed, because its platform has the typical view only
   * - Liberty of the layout corners
     - ``SLOW_LIB_FILES``, ``LIB_FILES``, ``FAST_LIB_FILES``, and the PDK's
       SRAM views
     - not laid out
     - ``config.mk``, and the SRAM view at the cell view's ``nom_voltage``
   * - dont-use list, tie cells, buffer, ABC driver and load
     - platform ``config.mk``
     - platform ``config.mk``
     - ``DONT_USE_CELLS``, ``TIEHI_CELL_AND_PORT``, ``TIELO_CELL_AND_PORT``,
       ``MIN_BUF_CELL_AND_PORTS``, ``ABC_DRIVER_CELL``, ``ABC_LOAD_IN_FF``
   * - LEF, GDS and KLayout technology
     - ``TECH_LEF``, ``SC_LEF``, ``GDS_FILES``, ``KLAYOUT_TECH_FILE``, and
       the macros' LEF and GDS in the platform folder
     - not laid out
     - ``config.mk``, and the layer map and colours that the technology
       file names
   * - site, row and manufacturing grid
     - ``CoreSite``, 0.48 x 3.78 um, grid 0.005 um
     - not laid out
     - ``PLACE_SITE``, sizes from the LEF
   * - tracks and signal layers
     - 0.48 um in x and 0.42 um in y up to Metal5, the LEF's tracks above,
       signals on Metal2 to Metal5
     - not laid out
     - LEF pitch and offset by direction, ``MIN_ROUTING_LAYER`` and
       ``MAX_ROUTING_LAYER``
   * - port pins
     - Metal3 west and east, Metal4 north, eight tracks apart
     - not laid out
     - layers typed, pitch from the LEF
   * - power grid
     - Metal1 rails 0.44 um wide, Metal5 straps over the SRAMs' Metal4
       pins, TopMetal1 straps and supply pins
     - not laid out
     - rails and SRAM pins from the LEF's supply pins, SRAM straps one
       layer up, TopMetal1 typed
   * - supply pins
     - ``VDD`` and ``VSS``, and ``VDD!``, ``VDDARRAY!`` and ``VSS!`` on the
       SRAMs
     - not laid out
     - LEF pins of use POWER and GROUND
   * - scan flops, SRAM clock pin, tie cell fanout
     - ``SCE``, ``A_CLK``, eight loads
     - not laid out
     - Liberty test cells, clock pins and ``default_max_fanout``
   * - clock wire RC and extraction
     - Metal5's layer RC, and the platform's ``RCX_RULES`` with the
       capacitance scaled by 1.12 (slow) and 0.88 (fast)
     - not laid out
     - layer and scale typed, from a routed trial and the kit's other rule
       sets

The latency at every wrapper port is the same in both kits: the read data of
both memory wrappers and the gated clock follow their inputs by one clock
edge, and the read-to-LLR latency is 13 cycles on both links in both passes,
with the IHP wrappers and with the sky130 ones. ``make latency`` builds its
two benches with each wrapper set and fails when any of these figures
differs between the kits.
