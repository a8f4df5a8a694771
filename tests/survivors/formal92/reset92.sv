// cell_ready of the original cell reset synchronizer against the one whose first stage is never reset
module reset92 (
  input logic cell_clk,
  input logic cell_rst_n,
  input logic core_rst_n,
  input logic full_next
);

  // static in every mode
  (* anyconst *) logic test_mode;

  // original
  logic original_reset_n;

  dmap_reset_sync original_sync (
    .clock       (cell_clk),
    .reset_in_n  (cell_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (original_reset_n)
  );

  // mutant: first stage never reset, so it keeps loading 1 through the reset
  logic mutant_first;
  logic mutant_second;
  logic mutant_reset_n;

  always_ff @(posedge cell_clk)
    mutant_first <= 1'b1;

  always_ff @(posedge cell_clk or negedge cell_rst_n)
    if (!cell_rst_n)
      mutant_second <= 1'b0;
    else
      mutant_second <= mutant_first;

  assign mutant_reset_n = test_mode ? cell_rst_n : mutant_second;

  // the group clear of the cell side, common to both
  logic cell_side_cell_rst_n;
  logic cell_side_core_rst_n;
  logic cell_clear;

  dmap_sync cell_sync (.clock (cell_clk), .data_in (cell_rst_n), .data_out (cell_side_cell_rst_n));
  dmap_sync core_sync (.clock (cell_clk), .data_in (core_rst_n), .data_out (cell_side_core_rst_n));

  assign cell_clear = !(cell_side_cell_rst_n && cell_side_core_rst_n);

  // cell_ready of each, as in the cell FIFO; full_next is shared, which holds for as long as the
  // two cell_ready outputs agree, because they decide every write
  logic original_ready;
  logic mutant_ready;

  always_ff @(posedge cell_clk or negedge original_reset_n)
    if (!original_reset_n)
      original_ready <= 1'b0;
    else
      original_ready <= !cell_clear && !full_next;

  always_ff @(posedge cell_clk or negedge mutant_reset_n)
    if (!mutant_reset_n)
      mutant_ready <= 1'b0;
    else
      mutant_ready <= !cell_clear && !full_next;

`ifdef FORMAL
  // Rising cell_clk edges since cell_rst_n last fell; the run starts in reset.
  int edges_low;
  logic previous_clock;
  logic previous_reset;
  logic started;

  initial begin
    started = 1'b0;
    assume (!cell_rst_n);
  end

  always @($global_clock) begin
    previous_clock <= cell_clk;
    previous_reset <= cell_rst_n;
    started <= 1'b1;
    if (!cell_rst_n && !previous_reset && !previous_clock && cell_clk && edges_low < 100)
      edges_low <= edges_low + 1;
    else if (cell_rst_n)
      edges_low <= 0;
  end

  always @(*) begin
    if (!started)
      assume (edges_low == 0);
    // the specification's minimum: low for nine cell_clk periods, so for at least nine rising edges
`ifndef ANY_LENGTH
    if (started && cell_rst_n && !previous_reset)
      assume (edges_low >= 9);
`endif
    assert (original_ready == mutant_ready);
  end

  // the assumptions still let both reach ready, and the mutant's reset out differ from the original's
  always @(*) begin
    cover (started && cell_rst_n && original_reset_n != mutant_reset_n);
    cover (started && cell_rst_n && !previous_reset && edges_low >= 9);
    cover (started && original_ready && mutant_ready && edges_low == 0 && cell_rst_n);
  end
`endif

endmodule
