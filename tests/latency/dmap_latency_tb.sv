// Read-to-LLR latency over one window at two passes, both decoders ready
`timescale 1ns / 1ps

module dmap_latency_tb;

  `include "dmap_harness.svh"
  `include "dmap_window_feed.svh"

  localparam int LIMIT = 14;
  localparam int TIMEOUT_CYCLES = 120000;

  task automatic fail(input string message);
    $display("LATENCY FAIL: %s", message);
    $finish;
  endtask

  // case files
  initial begin
    string names [3];
    int handle;
    names = '{"beats.hex", "cdec_ext.hex", "edec_ext.hex"};
    foreach (names[n]) begin
      handle = $fopen({CASE_DIRECTORY, "/", names[n]}, "r");
      if (handle == 0)
        fail({"case file missing: ", CASE_DIRECTORY, "/", names[n]});
      $fclose(handle);
    end
    if (!read_case())
      fail("case files are short or do not start with a configuration packet");
  end

  // decoders: ready for every LLR beat, each returned as soon as the link takes it
  int core_sent;
  int enhanced_sent;

  assign cdec_llr_ready = 1'b1;
  assign edec_llr_ready = 1'b1;
  assign cdec_ext_valid = core_returned < core_sent;
  assign edec_ext_valid = enhanced_returned < enhanced_sent;

  // The read strobe of the window memories marks cycle 0 of a cell. Each
  // beat's latency is counted to the first cycle in which it is valid at the port.
  int cycle;
  int core_reads [$];
  int enhanced_reads [$];
  int core_worst [PASSES];
  int enhanced_worst [PASSES];
  int best;
  int latency;

  initial begin
    cycle = 0;
    core_sent = 0;
    enhanced_sent = 0;
    best = 1 << 30;
    for (int p = 0; p < PASSES; p++) begin
      core_worst[p] = 0;
      enhanced_worst[p] = 0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT_CYCLES)
      fail($sformatf("time-out after %0d core cycles with %0d and %0d beats", cycle, core_sent, enhanced_sent));

    if (|dut.window_read) begin
      core_reads.push_back(cycle);
      enhanced_reads.push_back(cycle);
    end

    if (cdec_llr_valid) begin
      if (core_sent >= LINES)
        fail("more core beats than one window at two passes");
      if (core_reads.size() == 0)
        fail($sformatf("core beat %0d without a read", core_sent));
      latency = cycle - core_reads.pop_front();
      if (latency > core_worst[core_sent / CELLS])
        core_worst[core_sent / CELLS] = latency;
      if (latency < best)
        best = latency;
      core_sent <= core_sent + 1;
    end

    if (edec_llr_valid) begin
      if (enhanced_sent >= LINES)
        fail("more enhanced beats than one window at two passes");
      if (enhanced_reads.size() == 0)
        fail($sformatf("enhanced beat %0d without a read", enhanced_sent));
      latency = cycle - enhanced_reads.pop_front();
      if (latency > enhanced_worst[enhanced_sent / CELLS])
        enhanced_worst[enhanced_sent / CELLS] = latency;
      if (latency < best)
        best = latency;
      enhanced_sent <= enhanced_sent + 1;
    end
  end

  // result
  int worst;

  initial begin
    wait (core_sent == LINES && enhanced_sent == LINES);
    repeat (50) @(posedge core_clk);
    if (core_reads.size() != 0 || cdec_llr_valid || edec_llr_valid)
      fail("more reads or beats than one window at two passes");
    worst = 0;
    for (int p = 0; p < PASSES; p++) begin
      $display("pass %0d: worst latency %0d cycles on the core link, %0d on the enhanced link",
               p + 1, core_worst[p], enhanced_worst[p]);
      worst = core_worst[p] > worst ? core_worst[p] : worst;
      worst = enhanced_worst[p] > worst ? enhanced_worst[p] : worst;
    end
    $display("FIGURE read_to_llr_cycles %0d", worst);
    if (worst > LIMIT)
      fail($sformatf("read-to-LLR latency %0d cycles, limit %0d", worst, LIMIT));
    $display("LATENCY PASS: %0d beats a link, latency %0d to %0d cycles, limit %0d", LINES, best, worst, LIMIT);
    $finish;
  end

endmodule
