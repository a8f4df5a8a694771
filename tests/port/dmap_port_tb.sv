// One window at two passes on a netlist, printing every LLR beat with its core_clk cycle
`timescale 1ns / 1ps

module dmap_port_tb;

  `include "dmap_harness.svh"
  `include "dmap_window_feed.svh"

  localparam int TURNAROUND = 100;
  localparam int TIMEOUT_CYCLES = 150000;

  task automatic fail(input string message);
    $display("PORT FAIL: %s", message);
    $finish;
  endtask

  // case files
  initial begin
    if (!read_case())
      fail({"cannot read the case files in ", CASE_DIRECTORY});
  end

  // Decoders hold a codeword until its last LLR beat, wait TURNAROUND cycles and
  // then return its extrinsic beats at up to one a cycle.
  int cycle;
  int core_sent;
  int enhanced_sent;
  int core_released;
  int enhanced_released;
  int core_release_cycle;
  int enhanced_release_cycle [4];
  int enhanced_release_count [4];

  initial begin
    cycle = 0;
    core_sent = 0;
    enhanced_sent = 0;
    core_released = 0;
    enhanced_released = 0;
    core_release_cycle = -1;
    for (int k = 0; k < 4; k++)
      enhanced_release_cycle[k] = -1;
  end

  assign cdec_llr_ready = 1'b1;
  assign edec_llr_ready = 1'b1;
  assign cdec_ext_valid = core_returned < core_released;
  assign edec_ext_valid = enhanced_returned < enhanced_released;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT_CYCLES)
      fail($sformatf("time-out with %0d core and %0d enhanced beats", core_sent, enhanced_sent));

    if (cdec_llr_valid) begin
      $display("core %0d %0d %h", cycle, cdec_llr_last, cdec_llr_data);
      core_sent <= core_sent + 1;
      if (cdec_llr_last)
        core_release_cycle <= cycle + TURNAROUND;
    end
    if (core_release_cycle == cycle) begin
      core_released <= core_sent;
      core_release_cycle <= -1;
    end

    if (edec_llr_valid) begin
      $display("enhanced %0d %0d %h", cycle, edec_llr_last, edec_llr_data);
      enhanced_sent <= enhanced_sent + 1;
      if (edec_llr_last) begin
        enhanced_release_cycle[(enhanced_sent / 2025) % 4] <= cycle + TURNAROUND;
        enhanced_release_count[(enhanced_sent / 2025) % 4] <= enhanced_sent + 1;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (enhanced_release_cycle[k] == cycle) begin
        enhanced_released <= enhanced_release_count[k];
        enhanced_release_cycle[k] <= -1;
      end
    end
  end

  // end of run
  initial begin
    wait (core_sent == LINES && enhanced_sent == LINES);
    repeat (200) @(posedge core_clk);
    if (core_sent != LINES || enhanced_sent != LINES)
      fail($sformatf("%0d core and %0d enhanced beats, more than one window at two passes", core_sent, enhanced_sent));
    $display("PORT DONE: %0d beats a link, last at cycle %0d", LINES, cycle - 200);
    $finish;
  end

endmodule
