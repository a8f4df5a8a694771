// Unit test of the cell FIFO, packet parser and window fill
`timescale 1ns/1ps
module dmap_input_tb;

  localparam int CELLS = 8100;

  logic core_clk = 0;
  logic cell_clk = 0;
  logic core_rst_n = 0;
  logic cell_rst_n = 0;

  always #5.68 core_clk = !core_clk;
  // +cell_half_ns=3 runs the cell clock faster than the core clock, which keeps the FIFO backed up
  real cell_half_ns = 9.04;
  initial void'($value$plusargs("cell_half_ns=%f", cell_half_ns));
  always #(cell_half_ns) cell_clk = !cell_clk;

  logic        cell_valid = 0;
  logic        cell_ready;
  logic        cell_cfg = 0;
  logic [27:0] cell_data = 0;

  // reset group as in the top
  logic cell_reset_n;
  logic cell_side_cell;
  logic cell_side_core;
  logic core_side_cell;
  logic core_side_core;
  logic cell_clear;
  logic core_clear;

  dmap_reset_sync u_cell_reset_sync (.clock(cell_clk), .reset_in_n(cell_rst_n), .test_mode(1'b0), .reset_out_n(cell_reset_n));
  dmap_sync u_s0 (.clock(cell_clk), .data_in(cell_rst_n), .data_out(cell_side_cell));
  dmap_sync u_s1 (.clock(cell_clk), .data_in(core_rst_n), .data_out(cell_side_core));
  dmap_sync u_s2 (.clock(core_clk), .data_in(cell_rst_n), .data_out(core_side_cell));
  dmap_sync u_s3 (.clock(core_clk), .data_in(core_rst_n), .data_out(core_side_core));
  assign cell_clear = !(cell_side_cell && cell_side_core);
  assign core_clear = !(core_side_cell && core_side_core);

  logic         head_valid;
  logic [28:0]  head_data;
  logic         pop;
  logic         parsed_valid;
  logic [27:0]  parsed_data;
  logic         fill_ready;
  logic [179:0] pending;
  logic         fill_window;
  logic [1:0]   window_full;
  logic [3:0]   write_strobe;
  logic [10:0]  write_address;
  logic [63:0]  write_data;
  logic [63:0]  write_mask;
  logic         window_done;
  logic         snapshot;
  logic         snapshot_window;

  dmap_cell_fifo u_fifo (
    .cell_clock(cell_clk), .cell_reset_n(cell_reset_n), .cell_clear(!cell_side_cell), .cell_stop(cell_clear),
    .cell_valid(cell_valid), .cell_ready(cell_ready), .cell_cfg(cell_cfg), .cell_data(cell_data),
    .core_clock(core_clk), .core_clear(!core_side_cell), .core_stop(core_clear), .head_valid(head_valid), .head_data(head_data), .pop(pop));

  dmap_parser u_parser (
    .clock(core_clk), .clear(core_clear), .scan_en(1'b0), .head_valid(head_valid), .head_data(head_data),
    .pop(pop), .cell_valid(parsed_valid), .cell_data(parsed_data), .cell_ready(fill_ready), .pending(pending));

  dmap_fill u_fill (
    .clock(core_clk), .clear(core_clear), .cell_valid(parsed_valid), .cell_data(parsed_data),
    .cell_ready(fill_ready), .fill_window(fill_window), .window_full(window_full),
    .write_strobe(write_strobe), .write_address(write_address), .write_data(write_data),
    .write_mask(write_mask), .window_done(window_done), .snapshot(snapshot), .snapshot_window(snapshot_window));

  // window state as the sequencer keeps it; a full window is freed after hold_cycles
  int hold_cycles = 2000;
  int full_age [2];
  logic [1:0] window_full_q;
  logic       fill_window_q;
  assign window_full = window_full_q;
  assign fill_window = fill_window_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_full_q <= '0;
      fill_window_q <= 1'b0;
      full_age[0] <= 0;
      full_age[1] <= 0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        if (window_full_q[w]) begin
          full_age[w] <= full_age[w] + 1;
          if (full_age[w] >= hold_cycles) begin
            window_full_q[w] <= 1'b0;
          end
        end
      end
      if (window_done) begin
        window_full_q[fill_window_q] <= 1'b1;
        full_age[fill_window_q] <= 0;
        fill_window_q <= !fill_window_q;
      end
    end
  end

  // window memories
  logic [63:0] memory [4][2048];

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (write_strobe[k]) begin
        memory[k][write_address] <= (memory[k][write_address] & ~write_mask) | (write_data & write_mask);
      end
      // the fill is cleared a few cycles after a core reset takes the window state, and its
      // writes in between land in a window that is free and discarded
      if (write_strobe[k] && k[1] != fill_window_q && !window_done && core_rst_n && !core_clear) begin
        $error("fill write into window %0d while filling %0d", k / 2, fill_window_q);
      end
      if (write_strobe[k] && window_full_q[k / 2] && !window_done && core_rst_n && !core_clear) begin
        $error("fill write into full window %0d", k / 2);
      end
    end
  end

  // reference parser on the accepted beats
  logic [179:0] model_assembly;
  logic [179:0] model_pending;
  logic         model_pending_valid;
  logic         model_open;
  int           model_count;
  int           model_cell;
  logic [27:0]  model_window [$];
  logic [179:0] model_window_configuration;
  logic [27:0]  expected_cells [$][$];
  logic [179:0] expected_configuration [$];
  logic         ignore_beats = 1;
  int           errors = 0;
  int           windows_checked = 0;

  task automatic model_reset();
    model_pending_valid = 0;
    model_open = 0;
    model_count = 0;
    model_cell = 0;
    model_window.delete();
  endtask

  // inputs and cell_ready are sampled half a cycle ahead of the edge that takes the beat
  always @(negedge cell_clk) begin
    if (cell_valid && cell_ready && !ignore_beats) begin
      if (cell_cfg && cell_data[27:20] == 8'hA5) begin
        model_open = 1;
        model_count = 0;
        model_assembly[19:0] = cell_data[19:0];
      end else if (cell_cfg) begin
        if (model_open && cell_data[27:20] == 8'h00) begin
          model_count++;
          model_assembly[20*model_count +: 20] = cell_data[19:0];
          if (model_count == 8) begin
            model_pending = model_assembly;
            model_pending_valid = 1;
            model_open = 0;
          end
        end else begin
          model_open = 0;
        end
      end else begin
        model_open = 0;
        if (model_pending_valid) begin
          if (model_cell == 0) begin
            model_window_configuration = model_pending;
          end
          model_window.push_back(cell_data);
          model_cell++;
          if (model_cell == CELLS) begin
            expected_cells.push_back(model_window);
            expected_configuration.push_back(model_window_configuration);
            model_window.delete();
            model_cell = 0;
          end
        end
      end
    end
  end

  // check each finished window against the reference
  logic [179:0] snapshot_configuration [2];

  always @(posedge core_clk) begin
    if (snapshot) begin
      snapshot_configuration[snapshot_window] = pending;
    end
  end

  always @(posedge core_clk) begin
    if (window_done) begin
      @(negedge core_clk);
      check_window(fill_window_q ^ 1'b1);
    end
  end

  task automatic check_window(input int w);
    logic [27:0] cells [$];
    logic [63:0] word;
    logic [27:0] got;
    logic [179:0] expected;
    if (expected_cells.size() == 0) begin
      $error("window %0d finished with no window expected", w);
      errors++;
      return;
    end
    cells = expected_cells.pop_front();
    expected = expected_configuration.pop_front();
    if (snapshot_configuration[w] !== expected) begin
      $error("window %0d configuration snapshot differs: got %h expected %h", w, snapshot_configuration[w], expected);
      errors++;
    end
    for (int c = 0; c < CELLS; c++) begin
      word = memory[2*w + (c >= 4096 ? 1 : 0)][(c % 4096) / 2];
      got = (c % 2) ? word[59:32] : word[27:0];
      if (got !== cells[c]) begin
        if (errors < 10) $error("window %0d cell %0d: got %h expected %h", w, c, got, cells[c]);
        errors++;
      end
    end
    windows_checked++;
    $display("window %0d checked (%0d so far)", w, windows_checked);
  endtask

  // stimulus
  int unsigned seed = 1;

  // inputs change only at the falling edge or just after the rising edge, away from the DUT's sampling
  task automatic send(input logic configuration, input logic [27:0] data);
    if ($urandom(seed) % 4 == 0) @(negedge cell_clk);
    seed = $urandom(seed);
    @(negedge cell_clk);
    cell_cfg = configuration;
    cell_data = data;
    cell_valid = 1;
    while (!cell_ready) @(negedge cell_clk);
    @(posedge cell_clk);
    #1;
    cell_valid = 0;
  endtask

  task automatic send_header(input int level, input int gain, input int passes);
    send(1, {8'hA5, 2'(passes - 1), 8'(gain), 10'(level)});
  endtask

  task automatic send_packet(input int level, input int gain, input int passes, input int base);
    send_header(level, gain, passes);
    for (int k = 1; k <= 8; k++) begin
      send(1, {8'h00, 10'(base + 2*k - 1), 10'(base + 2*k - 2)});
    end
  endtask

  task automatic send_cells(input int count, input int tag);
    for (int c = 0; c < count; c++) begin
      send(0, {8'(c * 7 + tag), 10'(c + tag), 10'(c ^ 10'h2aa)});
    end
  endtask

  int ready_low_cycles = 0;
  always @(negedge cell_clk) if (!cell_ready && cell_valid) ready_low_cycles++;

  initial begin
    int expected_windows;
    repeat (20) @(posedge cell_clk);
    core_rst_n <= 1;
    cell_rst_n <= 1;
    wait (cell_ready);
    ignore_beats = 0;
    model_reset();

    // hunt state, a stray table beat, a packet cut by a cell, a packet with a bad table beat
    send_cells(5, 1);
    send(1, {8'h00, 20'h12345});
    send_header(100, 50, 2);
    send(1, {8'h00, 20'h00001});
    send_cells(1, 2);
    send_header(100, 50, 2);
    send(1, {8'h00, 20'h00001});
    send(1, {8'h11, 20'h00002});
    send(1, {8'h00, 20'h00003});
    send_cells(3, 3);

    // two packets, the second restarting inside the first; the later one applies
    send_packet(-200, 60, 3, 40);
    send_header(5, 6, 1);
    send(1, {8'h00, 20'h00abc});
    send_packet(-120, 128, 4, -300);

    // window 0 with a packet in its middle that applies to window 1
    send_cells(4000, 4);
    send_packet(77, 200, 2, 123);
    send_cells(4100, 5);

    // window 1, then window 2 waits for window 0 to be freed
    hold_cycles = 40000;
    send_cells(8100, 6);
    send_cells(600, 7);
    expected_windows = 2;
    wait (windows_checked == expected_windows);

    // cell reset in mid-traffic: the partial window is dropped
    fork
      send_cells(3000, 8);
      begin
        #2000.3;
        cell_rst_n <= 0;
        ignore_beats = 1;
        model_reset();
        @(posedge cell_clk);
        #1;
        if (cell_ready) begin
          $error("cell_ready still high after the cell reset");
          errors++;
        end
        #150;
        cell_rst_n <= 1;
      end
    join
    wait (cell_ready);
    ignore_beats = 0;
    hold_cycles = 100;
    send_cells(10, 9);
    send_packet(-512, 255, 1, -512);
    send_cells(8100, 10);
    expected_windows++;
    wait (windows_checked == expected_windows);

    // core reset in mid-traffic
    fork
      send_cells(3000, 11);
      begin
        #3000.7;
        core_rst_n <= 0;
        ignore_beats = 1;
        model_reset();
        #150;
        core_rst_n <= 1;
      end
    join
    wait (cell_ready);
    ignore_beats = 0;
    send_packet(511, 1, 4, 511);
    send_cells(8100, 12);
    expected_windows++;
    wait (windows_checked == expected_windows);
    repeat (20) @(posedge core_clk);

    if (ready_low_cycles == 0) begin
      $error("the fill never stalled the cell input");
      errors++;
    end
    if (expected_cells.size() != 0) begin
      $error("%0d windows expected but not finished", expected_cells.size());
      errors++;
    end
    $display("cell_ready low on %0d offered beats", ready_low_cycles);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $finish;
  end

endmodule
