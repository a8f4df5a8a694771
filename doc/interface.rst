Gimhae-DMAP interface
=====================

Gimhae-DMAP takes equalized cells from the equalizer on ``cell_clk`` and
exchanges soft values with the core and enhanced LDPC decoders on
``core_clk``. This document gives everything that can be seen at the ports,
with the arithmetic that decides every LLR bit, so that a testbench can be
written from it alone. The plan (doc/plan.rst) derives the sizes and
budgets.

Ports
-----

All handshakes are valid/ready: a beat transfers on a rising clock edge
where both are high. Once valid is high it stays high with stable data until
the beat transfers. The block never waits for ready before raising valid.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 100 MHz (10.00 ns)
   * - ``cell_clk``
     - in
     - 1
     -
     - equalizer clock, 55.3 MHz (18.08 ns), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cell_rst_n``
     - in
     - 1
     - async
     - cell reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional use
   * - ``scan_in[7:0]``
     - in
     - 8
     - both
     - scan chain inputs, chain 0 on ``cell_clk``
   * - ``scan_out[7:0]``
     - out
     - 8
     - both
     - scan chain outputs
   * - ``cell_valid``
     - in
     - 1
     - ``cell_clk``
     - cell beat valid
   * - ``cell_ready``
     - out
     - 1
     - ``cell_clk``
     - cell beat ready
   * - ``cell_cfg``
     - in
     - 1
     - ``cell_clk``
     - 1 for a configuration beat, 0 for a cell
   * - ``cell_data[27:0]``
     - in
     - 28
     - ``cell_clk``
     - cell or configuration payload
   * - ``cdec_llr_valid``, ``cdec_llr_ready``
     - out, in
     - 1, 1
     - ``core_clk``
     - core LLR beat handshake
   * - ``cdec_llr_last``
     - out
     - 1
     - ``core_clk``
     - last beat of a core codeword
   * - ``cdec_llr_data[11:0]``
     - out
     - 12
     - ``core_clk``
     - two core LLRs
   * - ``cdec_ext_valid``, ``cdec_ext_ready``
     - in, out
     - 1, 1
     - ``core_clk``
     - core extrinsic beat handshake
   * - ``cdec_ext_data[11:0]``
     - in
     - 12
     - ``core_clk``
     - two core extrinsic values
   * - ``edec_llr_valid``, ``edec_llr_ready``
     - out, in
     - 1, 1
     - ``core_clk``
     - enhanced LLR beat handshake
   * - ``edec_llr_last``
     - out
     - 1
     - ``core_clk``
     - last beat of an enhanced codeword
   * - ``edec_llr_data[47:0]``
     - out
     - 48
     - ``core_clk``
     - eight enhanced LLRs
   * - ``edec_ext_valid``, ``edec_ext_ready``
     - in, out
     - 1, 1
     - ``core_clk``
     - enhanced extrinsic beat handshake
   * - ``edec_ext_data[47:0]``
     - in
     - 48
     - ``core_clk``
     - eight enhanced extrinsic values

Every decoder-link output comes straight from a flop, and every decoder-link
input reaches its flop through at most one gate. ``scan_out`` is driven low
in the RTL and is connected to the chains when scan is inserted.

Cell beats
----------

A beat with ``cell_cfg`` = 0 is a cell:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - ``[9:0]``
     - I sample ``i``
     - two's complement, -512 to 511
   * - ``[19:10]``
     - Q sample ``q``
     - two's complement
   * - ``[27:20]``
     - channel reliability ``rel``
     - unsigned, 0 to 255

Cells are numbered 0 to 8,099 within a window in the order they arrive. The
8,100th cell closes the window and the next cell opens a new one. A window
is one core codeword and four enhanced codewords.

Configuration packets
---------------------

A configuration packet is nine consecutive beats with ``cell_cfg`` = 1. The
header beat carries the code 0xA5 in bits ``[27:20]``; the eight table beats
carry 0x00 there.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0 (header)
     - ``[9:0]``
     - core level ``C``, two's complement
   * - 0
     - ``[17:10]``
     - injection gain ``g``, unsigned, in units of 1/256
   * - 0
     - ``[19:18]``
     - passes per window minus one (1 to 4 passes)
   * - 0
     - ``[27:20]``
     - 0xA5
   * - k = 1 to 8
     - ``[9:0]``
     - enhanced level ``T[2k-2]``, two's complement
   * - k
     - ``[19:10]``
     - enhanced level ``T[2k-1]``, two's complement
   * - k
     - ``[27:20]``
     - 0x00

The parser handles beats in arrival order:

* A configuration beat with 0xA5 starts a packet, also in the middle of
  another packet, which is then dropped. This holds for a beat in a table
  position too.
* A configuration beat without 0xA5 while no packet is open is dropped.
  Within a packet, a table beat whose bits ``[27:20]`` are not 0x00 drops
  the packet and is itself dropped.
* A cell beat inside a packet drops the packet and is then handled as a
  cell.
* When the eighth table beat arrives the packet is complete and becomes the
  pending configuration.

The pending configuration applies to the next window whose first cell
arrives after the packet completed, and to every later window until another
packet completes. Each window keeps its own copy until its
last pass ends, so a packet that completes in the middle of a window changes
nothing in that window.

After either reset the block has no pending configuration and discards cell
beats until a packet completes. The next cell is cell 0 of a window. The
equalizer should therefore send a packet ahead of every window. A packet
that completes while a window is open does not restart the window.

Soft demapping
--------------

Each dimension of a cell (I with sample ``i``, Q with ``q``) is demapped
alone over 32 composite levels. A level number ``l`` has five label bits:
``l[4]`` is the core bit and ``l[3:0]`` the enhanced label ``e``.

Composite levels (10-bit, per window)::

    L(l) = sat10( (l[4] ? -C : C) + ((g * T[e] + 128) >>> 8) )

Here ``>>>`` is an arithmetic shift (floor division by 256), and ``sat10``
clips to -512 .. 511. The sum is formed at full width before the clip, so
``C`` = -512 gives ``-C`` = +512. The table is computed once per window from that
window's configuration.

Priors. Each bit ``k`` of a dimension has a prior ``P_k`` in -7 .. 7, with
``k`` = 0 to 3 for enhanced label bits ``e[k]`` and ``k`` = 4 for the core
bit. On a window's first pass every prior is 0. On later passes the priors
are the extrinsic values that the decoders returned for that cell on the
previous pass, each clipped to -7 .. 7.

Metric of level ``l`` for sample ``y`` (``y`` is ``i`` or ``q``)::

    d    = y - L(l)                           11-bit signed
    M(l) = 1024 * A(l) - rel * d * d          30-bit signed
    A(l) = - sum over k of ( bit k of l ) * P_k

For each bit ``k`` the block takes ``M0_k``, the largest ``M(l)`` over the 16
levels with bit ``k`` of ``l`` at 0, and ``M1_k``, the largest over those at
1. The extrinsic LLR is::

    D_k = M0_k - M1_k - 1024 * P_k
    X_k = clip( (D_k + 512) >>> 10 , -31, 31 )

A positive LLR favours the bit at 0. The scale 1024 is derived in the plan
(Fixed-point scale): one LLR unit is 1024 units of ``rel * d * d``, and the
priors enter the metric at that scale, so a prior can move a decision whose
channel evidence is a few LLR units.

Decoder links
-------------

One LLR beat carries one cell. The core link sends two LLRs and the
enhanced link eight:

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - value
   * - ``cdec_llr_data``
     - ``[5:0]``, ``[11:6]``
     - ``X_4`` of I, ``X_4`` of Q
   * - ``edec_llr_data``
     - ``[6j+5:6j]``, j = 0 to 3
     - ``X_j`` of I
   * - ``edec_llr_data``
     - ``[6j+29:6j+24]``, j = 0 to 3
     - ``X_j`` of Q

Extrinsic beats use the same fields, 6-bit two's complement, and are clipped
to -7 .. 7 when they are written as priors.

Cells leave in cell order, on both links, once per pass. ``cdec_llr_last``
is high on cell 8,099 of every pass. ``edec_llr_last`` is high on cells
2,024, 4,049, 6,074 and 8,099. While a link's valid is low, its LLR data and
last outputs hold the values of the last beat that was sent (zero after
reset).

The decoders must return exactly one extrinsic beat for every LLR beat, in
the same order, for every pass including the last pass of a window. The
block accepts and writes them all. Beats of a window's last pass are written
but never read, because the next window's first pass reads no priors.

Turnaround. A decoder may hold each codeword until its last LLR beat. The
block meets its throughput when each decoder returns its first extrinsic
beat of a codeword at most 700 ``core_clk`` cycles after the codeword's
``*_llr_last`` beat, and the rest at one beat a cycle. A slower decoder
loses throughput but no data: reads of the next pass wait, cell by cell,
until that cell's extrinsic beats from both decoders are written.

Backpressure. ``*_llr_ready`` may be low at any time. Each link has an
output queue of eight beats. The block starts a cell only when both queues
will have room for it, so a stalled link stops new reads on both links after
at most four more cells. Nothing is lost or reordered. ``*_ext_ready`` is
low only during reset and for short spells while a write-back beat waits for
its memory. A read takes a prior memory for one cycle in four, so while reads
run each link writes at most three beats in four cycles, and a decoder that
sends at full rate sees ``*_ext_ready`` low for one or two cycles at a
time.

A write-back more than two passes behind the reads could alias the pass
count, so a first-pass read of pass n, counting passes over all windows,
waits until both links have written every beat of pass n - 3. This happens
only with one-pass windows and a decoder far slower than its turnaround
budget.

Erasure code
~~~~~~~~~~~~

An extrinsic field of -32 (binary 100000), the one 6-bit value outside
-31 .. 31, is an erasure and means that the decoder has no information on
that bit. A decoder that stops on a codeword without
converging returns -32 in every field of that codeword's extrinsic beats,
and -32 may also stand in any single field of a beat among ordinary values.
The block writes a field of -32 as a prior of 0 and clips every other value
to -7 .. 7 as before. The rule holds for every field on both links (two
fields of ``cdec_ext_data``, eight of ``edec_ext_data``). The LLR side
never sends -32, because LLRs are clipped to -31 .. 31.

.. list-table::
   :header-rows: 1

   * - extrinsic field
     - value
     - prior
     - prior, releases 1.0 and 1.1
   * - ``100000``
     - -32
     - 0
     - -7
   * - ``100001`` to ``111000``
     - -31 to -8
     - -7
     - -7
   * - ``111001`` to ``000111``
     - -7 to 7
     - the value
     - the value
   * - ``001000`` to ``011111``
     - 8 to 31
     - 7
     - 7

The erasure code came with release 1.2 (ECO 1). Releases 1.0 and 1.1 have
no erasure code and clip -32 to -7 like any other value below -7. Ports,
throughput and latency in cycles are the same in every release.

Throughput and latency
----------------------

With 16 lanes a cell takes four ``core_clk`` cycles and a pass takes 32,400.
With both decoders ready and within their turnaround, a window of four
passes takes at most 132,000 cycles from the first LLR beat of one window
to that of the next, provided the next window is complete in memory.

An LLR beat is valid at the port 13 cycles after its cell's memory read is
issued, when the output queue is empty, whether or not the link is ready.

Reads after a stall. Reads are at least four cycles apart, but a read that
was held back does not wait for that four-cycle spacing to come round
again. It is issued as soon as its cause clears:

.. list-table::
   :header-rows: 1

   * - read held back by
     - read issued
     - its LLR beat valid at the port
   * - room in an output queue
     - two cycles after the beat that makes room leaves the port
     - 15 cycles after that beat left
   * - the priors of its cell on a later pass, at a pass turnaround or in
       mid-pass
     - three cycles after the later of the cell's two extrinsic beats is
       taken
     - 16 cycles after that beat was taken

For example, when both decoders hold ready low for 60 cycles or more in the
middle of a pass and then keep it high, each link sends its eight queued
beats in the first eight cycles, nothing in the next seven, and the next
cell's beat in the sixteenth.

Windows and order of requests
-----------------------------

Windows alternate between two window memories. Cells fill one window while
the other is demapped. When a window's last pass has issued its last read,
its memory is free for the next fill. A window is demapped as soon as it is
complete and the previous window's last read has issued. If the filling
window is complete while the other is still in use, the input queue fills
and ``cell_ready`` falls until a window memory is free. Apart from reset and
the cycles after its release, ``cell_ready`` is low only then.

Where requests meet on one memory:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - fill write and demap read
     - never meet, because they use different window memories
   * - extrinsic write-back and a read of the same prior memory in one cycle
     - the read goes first and the write waits one cycle; the order of
       writes is kept
   * - read of cell ``c`` on pass ``p`` before that cell's beat of pass
       ``p - 1`` is written
     - the read waits; nothing is read stale
   * - configuration packet in mid-window
     - applies to the following window
   * - two packets before a window's first cell
     - the later one applies

Resets
------

``core_rst_n`` and ``cell_rst_n`` are asserted asynchronously and released
through two-flop reset synchronizers in their own clock domains. Both clocks
must run while either reset is low. Each reset must stay low for at least
150 ns (15 ``core_clk`` periods at 10.00 ns, 8.3 ``cell_clk`` periods at
18.08 ns).

The cell input queue, the packet parser and the window fill form one group.
Each side of this group sees both reset ports through its own two-flop
synchronizers and acts on its own clock, so neither reset clears a flop
asynchronously in the other domain. Either reset stops the queue and clears
the parser and the fill; only ``cell_rst_n`` empties the queue. At power-up
both reset ports must be asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - ``core_rst_n`` alone
     - Every ``core_clk`` flop outside the cell input group is cleared at
       once: windows, configuration, passes, output queues and write-back.
       ``cdec_*`` and ``edec_*`` valid and ready outputs are low while it is
       asserted. Within four ``core_clk`` cycles the core side of the
       group stops taking beats from the queue and drops the partly filled
       window and any packet in progress. On the cell side, ``cell_ready``
       falls within four ``cell_clk`` cycles. Every beat taken after
       ``core_rst_n`` falls, and every earlier one that the core side had
       not yet taken, stays in the queue and is parsed after the release,
       in order, as the first beats after the reset; the one exception,
       at the synchronizers' resolution, is in Gimhae-DMAP plan, Clocks,
       resets and modes. The core reset must
       also reset both decoders, which drop partial codewords and pending
       extrinsic beats.
   * - ``cell_rst_n`` alone
     - ``cell_ready`` falls at once and the cell side is cleared. Within
       four ``core_clk`` cycles the core side stops taking cells and drops
       the partly filled window and any packet in progress. A window that
       is being demapped, or whose last cell was taken at least two
       ``core_clk`` cycles before ``cell_rst_n`` falls, carries on with its
       configuration. A window whose last cell was taken later is either
       demapped or dropped whole.
   * - both together
     - Everything is cleared.

With ``test_mode`` = 1 the reset synchronizers pass the reset ports straight
through and ``scan_en`` opens every clock gate. Each reset port then clears
and releases the flops of its own domain directly. While ``core_rst_n`` is
high the ``core_clk`` flops run as in functional use, and after a core reset
``*_ext_ready`` rises at the first ``core_clk`` edge after the release. The
cell input group still sees both ports through its synchronizers, so
``cell_ready`` keeps the timing given below. Apart from this the block is not
specified in test mode, which is for scan only.

After release, ``cell_ready`` rises within six ``cell_clk`` cycles of the
later release, and the block then waits for a configuration packet
(Configuration packets). ``*_ext_ready`` rises within four ``core_clk``
cycles of the core release. A beat offered in the first cycle in which a
ready is high is accepted.
