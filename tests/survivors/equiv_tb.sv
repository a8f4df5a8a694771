// The original RTL and a mutated copy side by side on the same port stimulus, every output compared
`timescale 1ns / 1ps

package mutant_select;
  function automatic int read_number();
    int n;
    if (!$value$plusargs("mutant=%d", n))
      n = 0;
    return n;
  endfunction
  int number = read_number();
endpackage

module equiv_tb;

  import dmap_tb_pkg::*;

  // shared inputs
  logic        core_clk;
  logic        cell_clk;
  logic        core_rst_n;
  logic        cell_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        cell_valid;
  logic        cell_cfg;
  logic [27:0] cell_data;
  logic        cdec_llr_ready;
  logic        cdec_ext_valid;
  logic [11:0] cdec_ext_data;
  logic        edec_llr_ready;
  logic        edec_ext_valid;
  logic [47:0] edec_ext_data;

  // outputs of each copy
  typedef struct packed {
    logic [7:0]  scan_out;
    logic        cell_ready;
    logic        cdec_llr_valid;
    logic        cdec_llr_last;
    logic [11:0] cdec_llr_data;
    logic        cdec_ext_ready;
    logic        edec_llr_valid;
    logic        edec_llr_last;
    logic [47:0] edec_llr_data;
    logic        edec_ext_ready;
  } outputs_t;

  outputs_t reference;
  outputs_t mutated;

  dmap ref_dut (
    .core_clk, .cell_clk, .core_rst_n, .cell_rst_n, .test_mode, .scan_en, .scan_in(8'd0),
    .scan_out       (reference.scan_out),
    .cell_valid, .cell_cfg, .cell_data,
    .cell_ready     (reference.cell_ready),
    .cdec_llr_valid (reference.cdec_llr_valid),
    .cdec_llr_ready,
    .cdec_llr_last  (reference.cdec_llr_last),
    .cdec_llr_data  (reference.cdec_llr_data),
    .cdec_ext_valid, .cdec_ext_data,
    .cdec_ext_ready (reference.cdec_ext_ready),
    .edec_llr_valid (reference.edec_llr_valid),
    .edec_llr_ready,
    .edec_llr_last  (reference.edec_llr_last),
    .edec_llr_data  (reference.edec_llr_data),
    .edec_ext_valid, .edec_ext_data,
    .edec_ext_ready (reference.edec_ext_ready)
  );

  mut_dmap mut_dut (
    .core_clk, .cell_clk, .core_rst_n, .cell_rst_n, .test_mode, .scan_en, .scan_in(8'd0),
    .scan_out       (mutated.scan_out),
    .cell_valid, .cell_cfg, .cell_data,
    .cell_ready     (mutated.cell_ready),
    .cdec_llr_valid (mutated.cdec_llr_valid),
    .cdec_llr_ready,
    .cdec_llr_last  (mutated.cdec_llr_last),
    .cdec_llr_data  (mutated.cdec_llr_data),
    .cdec_ext_valid, .cdec_ext_data,
    .cdec_ext_ready (mutated.cdec_ext_ready),
    .edec_llr_valid (mutated.edec_llr_valid),
    .edec_llr_ready,
    .edec_llr_last  (mutated.edec_llr_last),
    .edec_llr_data  (mutated.edec_llr_data),
    .edec_ext_valid, .edec_ext_data,
    .edec_ext_ready (mutated.edec_ext_ready)
  );

  // run options
  int seed;
  int run_us;
  int delay;
  int short_resets;
  int unsigned random_state;

  function automatic int below(int n);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % n);
  endfunction

  // decoder models on the reference's outputs, reset with the core
  int epoch;
  int core_received;
  int core_sent;
  int enhanced_received;
  int enhanced_sent;

  always @(negedge core_rst_n)
    epoch++;

  dmap_tb_decoder #(.LINK(CORE_LINK), .WIDTH(12)) core_decoder (
    .clock (core_clk), .reset_n (core_rst_n), .epoch, .delay, .ready_mode (READY_DROPS), .gap_mode (1),
    .ext_mode (EXT_UNIFORM), .seed,
    .llr_valid (reference.cdec_llr_valid), .llr_ready (cdec_llr_ready), .llr_last (reference.cdec_llr_last),
    .llr_data (reference.cdec_llr_data), .ext_valid (cdec_ext_valid), .ext_ready (reference.cdec_ext_ready),
    .ext_data (cdec_ext_data), .received (core_received), .sent (core_sent)
  );

  dmap_tb_decoder #(.LINK(ENHANCED_LINK), .WIDTH(48)) enhanced_decoder (
    .clock (core_clk), .reset_n (core_rst_n), .epoch, .delay, .ready_mode (READY_DROPS), .gap_mode (1),
    .ext_mode (EXT_UNIFORM), .seed,
    .llr_valid (reference.edec_llr_valid), .llr_ready (edec_llr_ready), .llr_last (reference.edec_llr_last),
    .llr_data (reference.edec_llr_data), .ext_valid (edec_ext_valid), .ext_ready (reference.edec_ext_ready),
    .ext_data (edec_ext_data), .received (enhanced_received), .sent (enhanced_sent)
  );

  // clocks
  int phase_ps;

  initial begin
    core_clk = 1'b0;
    forever #5.68 core_clk = !core_clk;
  end

  initial begin
    cell_clk = 1'b0;
    #1;
    #(phase_ps / 1000.0);
    forever #9.04 cell_clk = !cell_clk;
  end

  // equalizer: a packet and a window of cells after another, restarted by a cell reset
  logic [28:0] queue [$];
  bit restart;

  function automatic void push_window();
    int passes;
    int gain;
    int level;
    passes = 1 + below(4);
    gain = 32 + below(224);
    queue.push_back({1'b1, 8'(HEADER_CODE), 2'(passes - 1), 8'(gain), 10'(120 + below(240))});
    for (int k = 0; k < 8; k++)
      queue.push_back({1'b1, 8'h00, 10'(below(1024) - 512), 10'(below(1024) - 512)});
    for (int c = 0; c < CELLS; c++)
      queue.push_back({1'b0, 8'(below(4) == 0 ? below(256) : below(16)), 10'(below(1024)), 10'(below(1024))});
    // now and then a stray configuration beat between windows
    if (below(4) == 0)
      queue.push_back({1'b1, 28'(below(1 << 28))});
  endfunction

  always @(posedge cell_clk) begin
    if (restart) begin
      queue.delete();
      restart = 1'b0;
    end
    if (queue.size() == 0)
      push_window();
    if (!cell_valid || reference.cell_ready) begin
      if (below(6) != 0) begin
        cell_valid <= 1'b1;
        {cell_cfg, cell_data} <= queue.pop_front();
      end else begin
        cell_valid <= 1'b0;
        cell_cfg <= below(2) == 0;
        cell_data <= 28'(below(1 << 28));
      end
    end
  end

  // comparison, after the first reset has acted, at every falling clock edge
  bit judging;
  longint compares;
  longint mismatches;
  longint core_beats;
  longint enhanced_beats;

  task automatic compare(string where);
    compares++;
    if (reference !== mutated) begin
      mismatches++;
      if (mismatches <= 10)
        $display("MISMATCH at %0t (%s): reference %h, mutant %h", $time, where, reference, mutated);
    end
  endtask

  always @(negedge core_clk)
    if (judging)
      compare("core_clk");

  always @(negedge cell_clk)
    if (judging)
      compare("cell_clk");

  always @(posedge core_clk) begin
    if (core_rst_n && reference.cdec_llr_valid && cdec_llr_ready)
      core_beats++;
    if (core_rst_n && reference.edec_llr_valid && edec_llr_ready)
      enhanced_beats++;
  end

  // optional trace around an instant
  longint trace_from;
  longint trace_to;

  initial begin
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -1;
  end

  always @(edge core_clk or edge cell_clk or edge core_rst_n or edge cell_rst_n)
    if ($time >= trace_from && $time <= trace_to)
      $display("%0t core_clk %b cell_clk %b rst %b%b | ref reset %b%b ext_ready %b%b | mut reset %b%b ext_ready %b%b",
               $time, core_clk, cell_clk, core_rst_n, cell_rst_n,
               ref_dut.core_reset_n, ref_dut.cell_reset_n, reference.cdec_ext_ready, reference.edec_ext_ready,
               mut_dut.core_reset_n, mut_dut.cell_reset_n, mutated.cdec_ext_ready, mutated.edec_ext_ready);

  // state of the mutated flop against the same flop of the original
  longint state_differs;
  longint busy_resets;
  longint differ_at_release;

  function automatic bit mutant_state_differs();
    case (mutant_select::number)
      5:   return ref_dut.u_demap.lane_dimension != mut_dut.u_demap.lane_dimension;
      92:  return ref_dut.u_cell_reset_sync.first_stage != mut_dut.u_cell_reset_sync.first_stage
                  || ref_dut.cell_reset_n != mut_dut.cell_reset_n;
      96:  return ref_dut.u_demap.stage_step[5] != mut_dut.u_demap.stage_step[5];
      98:  return ref_dut.u_demap.lanes_busy != mut_dut.u_demap.lanes_busy;
      108: return ref_dut.u_sequencer.cell_index != mut_dut.u_sequencer.cell_index;
      109: return ref_dut.u_demap.i_complete != mut_dut.u_demap.i_complete;
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge core_clk)
    if (judging && mutant_state_differs())
      state_differs++;

  always @(posedge cell_clk)
    if (judging && mutant_select::number == 92 && mutant_state_differs())
      state_differs++;

  // resets
  int core_resets;
  int cell_resets;
  int both_resets;

  task automatic reset_pulse(bit core, bit cell_side, int length_ps);
    if (core && (ref_dut.u_demap.lanes_busy || reference.cdec_llr_valid))
      busy_resets++;
    if (cell_side)
      restart = 1'b1;
    if (core)
      core_rst_n = 1'b0;
    if (cell_side)
      cell_rst_n = 1'b0;
    #(length_ps / 1000.0);
    // counted only where this reset clears the mutated flop in the original
    if ((mutant_select::number == 92 ? cell_side : core) && mutant_state_differs())
      differ_at_release++;
    // both together: half of them released up to 2 us apart, in either order
    if (core && cell_side && below(2) == 0) begin
      if (below(2) == 0)
        core_rst_n = 1'b1;
      else
        cell_rst_n = 1'b1;
      #((40 * below(50000) + 40) / 1000.0);
    end
    core_rst_n = 1'b1;
    cell_rst_n = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("run_us=%d", run_us))
      run_us = 3000;
    if (!$value$plusargs("scan_en=%d", scan_en))
      scan_en = 1'b0;
    if (!$value$plusargs("short_resets=%d", short_resets))
      short_resets = 0;
    if (!$value$plusargs("test_mode=%d", test_mode))
      test_mode = 1'b0;
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    delay = 20 + below(700);
    phase_ps = 57 + 160 * below(113);
    judging = 1'b0;
    restart = 1'b0;
    compares = 0;
    mismatches = 0;
    state_differs = 0;
    busy_resets = 0;
    differ_at_release = 0;
    core_resets = 0;
    cell_resets = 0;
    both_resets = 0;
    core_beats = 0;
    enhanced_beats = 0;
    epoch = 0;
    cell_valid = 1'b0;
    cell_cfg = 1'b0;
    cell_data = '0;
    $display("equivalence run: mutant %0d, seed %0d, %0d us, test_mode %0d, scan_en %0d, short resets %0d, decoder delay %0d",
             mutant_select::number, seed, run_us, test_mode, scan_en, short_resets, delay);

    // power-up reset from the random start state, asserted off time zero so that it is an edge
    core_rst_n = 1'b1;
    cell_rst_n = 1'b1;
    #1.003;
    core_rst_n = 1'b0;
    cell_rst_n = 1'b0;
    #(150 + below(300));
    if (below(2) == 0) begin
      core_rst_n = 1'b1;
      #(below(200));
      cell_rst_n = 1'b1;
    end else begin
      cell_rst_n = 1'b1;
      #(below(200));
      core_rst_n = 1'b1;
    end
    judging = 1'b1;

    // Resets of each kind at random instants off the clock edges, half of them at the minimum
    // of 150 ns; with +short_resets=1 some are cut below it.
    fork
      begin
        forever begin
          int kind;
          int length_ps;
          #((1000000 * (10 + below(300)) + 40 * below(25000) + 3) / 1000.0);
          kind = below(5);
          length_ps = below(2) == 0 ? 150000 : 150000 + 40 * below(75000);
          // +short_resets=1 cuts half of the cell resets below the minimum, 2 the core resets, 3 both
          if (short_resets != 0 && below(2) == 0
              && (kind < 2 ? short_resets[1] : kind < 4 ? short_resets[0] : short_resets == 3))
            length_ps = 1000 + 40 * below(400);
          if (kind < 2) begin
            core_resets++;
            reset_pulse(1'b1, 1'b0, length_ps);
          end else if (kind < 4) begin
            cell_resets++;
            reset_pulse(1'b0, 1'b1, length_ps);
          end else begin
            both_resets++;
            reset_pulse(1'b1, 1'b1, length_ps);
          end
        end
      end
      begin
        #(run_us * 1000.0);
      end
    join_any

    $display("resets: %0d core, %0d cell, %0d both; %0d core resets with the lanes busy or a beat offered",
             core_resets, cell_resets, both_resets, busy_resets);
    $display("traffic: %0d core and %0d enhanced LLR beats taken", core_beats, enhanced_beats);
    $display("mutated state: differs from the original in %0d clock cycles, and at the release of %0d resets that clear it",
             state_differs, differ_at_release);
    $display("outputs: %0d comparisons, %0d mismatches", compares, mismatches);
    if (mismatches == 0)
      $display("EQUIVALENT");
    else
      $display("DIFFERENT");
    $finish;
  end

endmodule
