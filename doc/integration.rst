Integration notes
=================

Gimhae-DMAP is delivered as one hard block, ``dmap``, for the receiver's top
level. This note lists what the top level must provide and what it gets.

Supplies and grid
-----------------

The block's supply pins ``VDD`` and ``VSS`` are vertical TopMetal1 stripes.
The top level joins them from TopMetal2, which the block leaves free, and
feeds them from its own grid. The static IR drop limit of 3% is shared
between the levels, since their drops add, so the top level must budget its
own drop against what the block's sign-off run reports.

Clocks and resets
-----------------

``core_clk`` and ``cell_clk`` are asynchronous. The block's clock trees
start at its clock pins, and its port budgets count from the mean clock
arrival at the block's registers, so the top level must balance its clock
distribution to the block's clock pins, not to the registers inside.

Both reset ports are asynchronous. Each must stay low for at least 150 ns
with both clocks running. ``core_rst_n`` must also reset both LDPC
decoders, because extrinsic beats carry no cell number, and an old beat
returned after the reset would shift every later prior.

Links
-----

The enhanced decoder sits across the FFT memories with late ports, so its
link has 65% of the core period outside the block on each side. The
block's pins for that link lie on the east edge within the height of the
central logic band. Their order is written by the floorplan stage
(``build/dmap/reports/edec_pin_order.txt``), and the top level must route
the link in that order to avoid crossings.

The equalizer must send a configuration packet ahead of every window. After
either reset the block discards cells until a packet arrives, and this is
how the window boundary is found again.

Test
----

In mode ``shift`` both clock ports run at 25 MHz with ``test_mode`` high.
``scan_in[0]`` and ``scan_out[0]`` form the ``cell_clk`` chain and bits 1 to
7 the ``core_clk`` chains. ``scan_en`` opens every clock gate and
``test_mode`` passes the reset ports straight to the registers.

In shift both clocks are expected to come from the tester's one source.
``scan_en`` and the scan ports have 40% of the 40 ns period outside the
block, and ``scan_en`` counts from the ``core_clk`` registers' mean
arrival, since the ``cell_clk`` tree is the shorter one. Every chain ends on
a flop with a reset, so ``scan_out`` is low or high, never unknown, once the
block is reset in functional use.
