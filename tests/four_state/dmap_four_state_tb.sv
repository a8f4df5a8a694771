// Four-state run: no control output is unknown after both resets, idle and then with traffic
`timescale 1ns / 1ps

module dmap_four_state_tb;

  `include "dmap_harness.svh"

  localparam real RESET_NS = 150.0;
  localparam real IDLE_NS = 2000.0;
  localparam real TIMEOUT_NS = 400000.0;
  localparam int WANTED = 48;

  // resets for exactly their minimum length
  logic checking;

  initial begin
    checking = 1'b0;
    core_rst_n = 1'b0;
    cell_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    cell_rst_n = 1'b1;
    checking = 1'b1;
  end

  // control outputs at every edge of either clock
  int edges;

  task automatic fail(input string message);
    $display("FOUR-STATE FAIL: %s", message);
    $finish;
  endtask

  task automatic check_outputs();
    if (^{cell_ready, cdec_llr_valid, cdec_llr_last, cdec_ext_ready, edec_llr_valid, edec_llr_last,
          edec_ext_ready, scan_out} === 1'bx)
      fail($sformatf("at %0.2f ns: cell_ready %b cdec_llr_valid %b cdec_llr_last %b cdec_ext_ready %b edec_llr_valid %b edec_llr_last %b edec_ext_ready %b scan_out %b",
                     $realtime, cell_ready, cdec_llr_valid, cdec_llr_last, cdec_ext_ready, edec_llr_valid,
                     edec_llr_last, edec_ext_ready, scan_out));
    edges = edges + 1;
  endtask

  initial edges = 0;

  always @(core_clk or cell_clk) begin
    if (checking)
      check_outputs();
  end

  // equalizer: idle, then the case's packet and window
  logic [28:0] beats [BEATS];
  int beat_index;
  logic feeding;

  initial begin
    beats[BEATS - 1] = '1;
    $readmemh({CASE_DIRECTORY, "/beats.hex"}, beats);
    if (beats[0][28:20] !== 9'h1A5 || beats[BEATS - 1][28] !== 1'b0)
      fail({"cannot read ", CASE_DIRECTORY, "/beats.hex"});
    feeding = 1'b0;
    #(RESET_NS + IDLE_NS);
    @(posedge cell_clk);
    feeding = 1'b1;
  end

  assign cell_valid = feeding && beat_index < BEATS;
  assign cell_cfg = feeding ? beats[beat_index < BEATS ? beat_index : 0][28] : 1'b0;
  assign cell_data = feeding ? beats[beat_index < BEATS ? beat_index : 0][27:0] : 28'd0;

  always @(posedge cell_clk) begin
    if (!feeding)
      beat_index <= 0;
    else if (cell_valid && cell_ready)
      beat_index <= beat_index + 1;
  end

  // decoders: ready drops now and then, and every beat comes back as an extrinsic beat
  int cycle;
  int core_sent;
  int enhanced_sent;
  int core_returned;
  int enhanced_returned;

  initial begin
    cycle = 0;
    core_sent = 0;
    enhanced_sent = 0;
    core_returned = 0;
    enhanced_returned = 0;
  end

  assign cdec_llr_ready = cycle % 37 >= 3;
  assign edec_llr_ready = cycle % 29 >= 2;
  assign cdec_ext_valid = core_returned < core_sent;
  assign edec_ext_valid = enhanced_returned < enhanced_sent;
  assign cdec_ext_data = 12'(core_returned * 12'h3C5);
  assign edec_ext_data = 48'(enhanced_returned * 48'h9E3779B97F4A);

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cdec_llr_valid && cdec_llr_ready)
      core_sent <= core_sent + 1;
    if (edec_llr_valid && edec_llr_ready)
      enhanced_sent <= enhanced_sent + 1;
    if (cdec_ext_valid && cdec_ext_ready)
      core_returned <= core_returned + 1;
    if (edec_ext_valid && edec_ext_ready)
      enhanced_returned <= enhanced_returned + 1;
  end

  // end of run
  initial begin
    #(TIMEOUT_NS);
    fail($sformatf("time-out with %0d cells taken, %0d core and %0d enhanced beats", beat_index, core_sent, enhanced_sent));
  end

  initial begin
    wait (core_returned >= WANTED && enhanced_returned >= WANTED);
    repeat (100) @(posedge core_clk);
    $display("FOUR-STATE PASS: %0d clock edges checked from %0.0f ns to %0.0f ns, %0d cells taken, %0d core and %0d enhanced beats",
             edges, RESET_NS, $realtime, beat_index, core_sent, enhanced_sent);
    $finish;
  end

endmodule
