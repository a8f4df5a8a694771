// Latency at the output ports of the memory and clock-gate wrappers, built once for each kit
`timescale 1ns / 1ps

module dmap_wrapper_tb;

  localparam int CYCLES = 4000;
  localparam int SLOTS = 16;
  localparam int LONGEST = 3;

  logic clock = 1'b0;
  always #5 clock = ~clock;

  // memory 0 is the 2048 x 64 wrapper, memory 1 the 1024 x 64 one
  logic        enable [2];
  logic        write [2];
  logic [10:0] address [2];
  logic [63:0] write_data [2];
  logic [63:0] write_mask [2];
  logic [63:0] read_data [2];
  logic        gate_enable;
  logic        test_enable;
  logic        gated_clock;

  dmap_sram_2048x64 u_large (
    .clock      (clock),
    .enable     (enable[0]),
    .write      (write[0]),
    .address    (address[0]),
    .write_data (write_data[0]),
    .write_mask (write_mask[0]),
    .read_data  (read_data[0])
  );

  dmap_sram_1024x64 u_small (
    .clock      (clock),
    .enable     (enable[1]),
    .write      (write[1]),
    .address    (address[1][9:0]),
    .write_data (write_data[1]),
    .write_mask (write_mask[1]),
    .read_data  (read_data[1])
  );

  dmap_clock_gate u_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  // Stimulus from a fixed xorshift sequence, so that both kits see the same cycles.
  logic [31:0] state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Each memory uses 16 addresses spread over every bank of the sky130 arrangement. The
  // sky130 wrappers write whole bytes, as the design does, so the masks do too.
  function automatic logic [10:0] slot_address(input int memory, input int slot);
    return 11'((slot * 131 + 7) % (memory == 0 ? 2048 : 1024));
  endfunction

  function automatic logic [63:0] byte_mask(input logic [7:0] bytes);
    logic [63:0] mask;
    for (int b = 0; b < 8; b++)
      mask[8*b +: 8] = {8{bytes[b]}};
    return mask;
  endfunction

  // The row of cycle n holds the inputs applied before edge n + 1, what the model expects
  // from them, and the outputs seen before edge n + 1.
  logic [63:0] contents [2][SLOTS];
  logic [63:0] last_read [2];
  logic        have_read [2];
  logic [63:0] expected [2][CYCLES];
  logic        expected_valid [2][CYCLES];
  logic [63:0] seen [2][CYCLES];
  logic        pulse_expected [CYCLES];
  logic        pulse_seen [CYCLES];
  int          pulses = 0;
  int          pulses_before = 0;
  int          cycle = 0;
  int          reads [2];

  always @(posedge gated_clock)
    pulses++;

  initial begin
    for (int m = 0; m < 2; m++) begin
      enable[m] = 1'b0;
      write[m] = 1'b0;
      address[m] = '0;
      write_data[m] = '0;
      write_mask[m] = '0;
      have_read[m] = 1'b0;
      reads[m] = 0;
    end
    gate_enable = 1'b0;
    test_enable = 1'b0;
  end

  always @(negedge clock) begin
    if (cycle < CYCLES) begin
      for (int m = 0; m < 2; m++)
        seen[m][cycle] = read_data[m];
      pulse_seen[cycle] = pulses != pulses_before;
      pulses_before = pulses;

      // memories: every slot written in full first, then random reads and masked writes
      for (int m = 0; m < 2; m++) begin
        logic [31:0] draw;
        int slot;
        draw = next_random();
        slot = int'(draw[3:0]);
        if (cycle < SLOTS) begin
          slot = cycle;
          enable[m] = 1'b1;
          write[m] = 1'b1;
          write_mask[m] = '1;
        end else begin
          enable[m] = draw[8] | draw[9];
          write[m] = draw[10] & draw[11];
          write_mask[m] = byte_mask(draw[23:16]);
        end
        address[m] = slot_address(m, slot);
        write_data[m] = {next_random(), next_random()};
        if (enable[m] && write[m]) begin
          contents[m][slot] = (contents[m][slot] & ~write_mask[m]) | (write_data[m] & write_mask[m]);
        end else if (enable[m]) begin
          last_read[m] = contents[m][slot];
          have_read[m] = 1'b1;
          reads[m]++;
        end
        expected[m][cycle] = last_read[m];
        expected_valid[m][cycle] = have_read[m];
      end

      // clock gate: the enable mostly, the test enable now and then
      begin
        logic [31:0] draw;
        draw = next_random();
        gate_enable = draw[0];
        test_enable = draw[7:4] == 4'd0;
        pulse_expected[cycle] = gate_enable | test_enable;
      end
      cycle++;
    end
  end

  // The latency of an output is the smallest number of clock edges after which it matches
  // the model on every cycle of the run, so a word must also hold until the next read.
  function automatic int memory_latency(input int m);
    for (int edges = 1; edges <= LONGEST; edges++) begin
      bit matched = 1'b1;
      for (int n = 0; n + edges < CYCLES; n++)
        if (expected_valid[m][n] && seen[m][n + edges] !== expected[m][n])
          matched = 1'b0;
      if (matched)
        return edges;
    end
    return -1;
  endfunction

  function automatic int gate_latency();
    for (int edges = 1; edges <= LONGEST; edges++) begin
      bit matched = 1'b1;
      for (int n = 0; n + edges < CYCLES; n++)
        if (pulse_seen[n + edges] !== pulse_expected[n])
          matched = 1'b0;
      if (matched)
        return edges;
    end
    return -1;
  endfunction

  initial begin
    string names [3];
    int latency [3];
    int failed;
    names = '{"dmap_sram_2048x64 read_data", "dmap_sram_1024x64 read_data", "dmap_clock_gate gated_clock"};
    wait (cycle == CYCLES);
    latency[0] = memory_latency(0);
    latency[1] = memory_latency(1);
    latency[2] = gate_latency();
    failed = 0;
    foreach (names[w]) begin
      if (latency[w] < 0) begin
        $display("WRAPPER FAIL: %s matches the model at no latency up to %0d edges", names[w], LONGEST);
        failed++;
      end else begin
        $display("wrapper %s: %0d clock edge(s) after its inputs, %0d cycles", names[w], latency[w], CYCLES);
      end
    end
    if (reads[0] < CYCLES / 4 || reads[1] < CYCLES / 4) begin
      $display("WRAPPER FAIL: only %0d and %0d reads", reads[0], reads[1]);
      failed++;
    end
    if (failed == 0)
      $display("WRAPPER PASS: %0d and %0d reads", reads[0], reads[1]);
    $finish;
  end

endmodule
