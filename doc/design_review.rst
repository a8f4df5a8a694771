Design review
=============

The plan was reviewed against the requirements before design work started,
and again later by reading the plan and the requirements alone. Each row
below is a fault that was shown with a concrete case, with the fix that went
into the plan or the specification and the test or run that covers it.
Test names are runs of the top-level testbench (``+test=NAME``) unless
another script is named.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two-entry output buffers with a credit rule let only two cells be in
       flight. Reads go out at cycles 0 and 4 and then wait for the first
       cell to leave at about cycle 14, so four passes take about 227,000
       cycles against 132,000.
     - high
     - Eight-entry output queue per LLR link with its head at the pin
       register. The credit loop is 15 cycles, so four entries keep one
       cell every four cycles moving and four more absorb short drops of
       ready.
     - ``workload`` (``FIGURE window_cycles``), ``backpressure``
   * - R2
     - A pass that waits for all write-back beats of the previous pass
       waits at least 8,100 beats after each decode, so a window takes at
       least 153,900 cycles. A decoder model that answers each beat at once
       hides this.
     - high
     - Per-cell interlock: the next pass starts at once and each read waits
       only for its own cell's priors. Each decoder gets 700 cycles from a
       codeword's last LLR beat to its first extrinsic beat, and the
       bench's decoders hold each codeword until its last beat.
     - ``workload`` at 700 cycles, ``slow_decoder``
   * - R3
     - Three merge cycles for four lane cycles. Counted properly the beat
       reached the pin in cycle 15, against the bound of 14.
     - high
     - The prior term is formed beside the distance and added with the
       reliability product, and the LLR is formed in front of the pin
       register. The beat is valid at the port in cycle 13.
     - RTL assertion on the read-to-beat distance, own latency script
   * - R4
     - A core reset alone left ``cell_ready`` high for two or three cell
       clocks, and a cell reset alone cleared the write pointer
       asynchronously, so two Gray bits could change at once and the core
       side could read a stale entry.
     - high
     - Each side of the FIFO group acts on its own clock from synchronized
       copies of both ports, with no asynchronous clear on the Gray
       pointers. Either port stops the FIFO and clears the parser and fill;
       only the cell reset empties the FIFO. Beats accepted before the core
       reset reaches the cell side stay queued and are parsed after the
       release, and the parser waits for a configuration packet after any
       reset.
     - ``reset_core``, ``reset_cell``, ``reset_sweep``, ``reset_both``
   * - R5
     - Extrinsic ready that is high only while write-back is expected
       leaves the last pass's beats queued in the decoder, where they are
       taken as the next window's write-back or deadlock the link.
     - medium
     - Every pass's beats are accepted and written. The next window's first
       pass reads no priors.
     - ``workload`` (two windows back to back), ``config_change``
   * - R6
     - Lane ``k`` owning levels ``k`` and ``k + LANES`` scores only 24 of 32
       levels at 12 lanes. From 12 to 15 lanes a dimension takes three
       cycles, which adds two merge cycles and breaks the latency bound.
     - medium
     - Lane ``k`` owns levels ``k + j * LANES`` for ``j`` below
       ``ceil(32 / LANES)``. The design uses 16 lanes.
     - unit test of the lane array and reducer
   * - R7
     - One composite level table, built by a sequential multiplier once per
       window, can only be rebuilt after the window's last pass.
     - low
     - Two tables, one for each window memory. The next window's table is
       built as soon as its configuration is taken.
     - ``workload``, ``config_change``
   * - R8
     - VDD! reaches only four central Metal4 stripes of each SRAM and
       VDDARRAY! is a separate pin, so a macro grid at the edges leaves
       them unfed.
     - low
     - Metal5 straps cross the macro centres and join VDD! and VDDARRAY! to
       VDD.
     - signoff grid, macros and ir
   * - R9
     - Metric, priors and LLR had no common scale. With ``rel`` = 64 and
       ``y`` = 104 between levels at 100 and 116 the metrics differ by
       8,192, so five 4-bit priors could not move a decision and nearly
       every LLR clipped at 31. Later passes repeated the first.
     - high
     - One scale for the whole datapath: priors enter the metric times 1024
       and the LLR is rounded back by ten bits before the clip. The example
       now gives an LLR of 8.
     - model self-test, ``vectors``, ``saturation``
   * - R10
     - Each reset cleared logic that the other, running domain samples.
       ``cell_ready`` could fall inside the equalizer's setup window on a
       core reset, and a cell reset could clear the fill while the
       sequencer sampled its handover.
     - high
     - Neither reset clears a flop of the other domain asynchronously. Each
       domain stops or clears its side of the FIFO group on its own clock
       from synchronized reset ports, and the minimum reset length of 150 ns
       covers the two synchronizers and the pointer clear. The cell side
       therefore sees a core reset only after two or three of its edges;
       the beats that it takes meanwhile are kept, not dropped (R4).
     - ``reset_core``, ``reset_cell``, ``reset_sweep``
   * - R11
     - After a core reset alone the equalizer continued mid-window, and the
       block stored its next cell as cell 0, so every later window straddled
       two codewords. The configuration was lost as well.
     - high
     - After either reset the parser discards cells until a complete
       configuration packet arrives and takes the next cell as cell 0. The
       equalizer sends a packet ahead of every window.
     - ``reset_core``, ``reset_cell``
   * - R12
     - Extrinsic beats still owed by a decoder when the core reset is
       pulsed would be counted as the first beats after it, shifting every
       later prior by the number of old beats.
     - medium
     - The core reset must also reset both decoders, which drop partial
       codewords and pending beats. The bench's decoders are reset with the
       core and the bench checks that no old beat returns.
     - ``reset_core``

Release 2.0
-----------

The plan of the 100 MHz grade and its limits were read once more against
the requirements, hunting faults across ordinary operation, mode changes and
the budgets. Each row was checked against the files that it names before the
plan changed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - ECO 1's bench patch pointed the bench's case path at the ECO level's
       build copy (``build/dmap_eco1/src/tests/cases/window_two_pass``),
       which release 2.0 never builds. The path is a localparam and takes
       no plusarg, so the bench, gate simulation and mutants would all stop
       on a missing case file once the bench is locked as release 1.2 ran
       it.
     - high
     - The fold of ECO 1 sets the path back to the case in the tree and
       writes that case again with the folded model. The bench is locked
       only after the folded bench has landed, before any timing work.
     - ``vectors`` in CI on a clean checkout; the model self-test on the
       committed case; sign-off's ``lock`` check once the bench is locked
   * - D2
     - Port budgets scaled with the period give the east link 6.50 ns
       outside at 100 MHz, but the decoder's late ports and the top level's
       route across the FFT memories are fixed delays near release 1.x's
       7.384 ns. A block signed off at 6.50 ns could miss by up to 0.88 ns
       in the chip. Release 1.2's worst path (``edec_llr_ready`` into the
       enhanced queue's ``reserved`` count, 2.708 ns inside) fails by about
       0.39 ns under the true budget.
     - high
     - The decoder links keep release 1.x's outside delays in ns, 7.384 ns
       on ``edec_*`` and 4.544 ns on ``cdec_*``, in the specification's
       limits and in the constraints, which take them and the core period
       from one place. The east link is the first closure item.
     - sign-off ``sdc``, ``constrained`` and ``slack`` at the limits; the
       ``--early`` run in CI; the placed and routed readings in
       runs/timing_10ns.rst
   * - D3
     - The limits' ``cells`` comment read as a bound of 64,000 cells, while
       the sign-off size check reads ``cells`` as the planned size and
       allows 1.5 times it, 96,000 synthesized logic cells.
     - low
     - The comment says that the value is the specification's ceiling,
       twice the planned 32,000 instances, as in release 1.x.
     - the size check's figures in the sign-off record
