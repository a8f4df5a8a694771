// Top-level testbench of the demapper
`timescale 1ns / 1ps

module dmap_tb;

  import dmap_tb_pkg::*;

  localparam real CELL_PERIOD_NS = 18.08;
  localparam int PASS_CYCLES = 4 * (CELLS - 1);
  localparam int WINDOW_GOAL = 132000;
  localparam int TURNAROUND_MARGIN = 100;
  localparam int QUEUE_SLACK = 8;
  localparam int QUEUE_DEPTH = 8;
  localparam int STALL_CYCLES = 60;
  localparam int ROOM_TO_BEAT = 15;
  localparam int PRIOR_TO_BEAT = 16;
  localparam int EXT_HISTORY = 16384;
  localparam string CASE_DIRECTORY = "tests/cases/window_two_pass";

  // Design ports
  logic        core_clk;
  logic        cell_clk;
  logic        core_rst_n;
  logic        cell_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        cell_valid;
  logic        cell_ready;
  logic        cell_cfg;
  logic [27:0] cell_data;
  logic        cdec_llr_valid;
  logic        cdec_llr_ready;
  logic        cdec_llr_last;
  logic [11:0] cdec_llr_data;
  logic        cdec_ext_valid;
  logic        cdec_ext_ready;
  logic [11:0] cdec_ext_data;
  logic        edec_llr_valid;
  logic        edec_llr_ready;
  logic        edec_llr_last;
  logic [47:0] edec_llr_data;
  logic        edec_ext_valid;
  logic        edec_ext_ready;
  logic [47:0] edec_ext_data;

  dmap dut (
    .core_clk       (core_clk),
    .cell_clk       (cell_clk),
    .core_rst_n     (core_rst_n),
    .cell_rst_n     (cell_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cell_valid     (cell_valid),
    .cell_ready     (cell_ready),
    .cell_cfg       (cell_cfg),
    .cell_data      (cell_data),
    .cdec_llr_valid (cdec_llr_valid),
    .cdec_llr_ready (cdec_llr_ready),
    .cdec_llr_last  (cdec_llr_last),
    .cdec_llr_data  (cdec_llr_data),
    .cdec_ext_valid (cdec_ext_valid),
    .cdec_ext_ready (cdec_ext_ready),
    .cdec_ext_data  (cdec_ext_data),
    .edec_llr_valid (edec_llr_valid),
    .edec_llr_ready (edec_llr_ready),
    .edec_llr_last  (edec_llr_last),
    .edec_llr_data  (edec_llr_data),
    .edec_ext_valid (edec_ext_valid),
    .edec_ext_ready (edec_ext_ready),
    .edec_ext_data  (edec_ext_data)
  );

  // Run options
  string test;
  int seed;
  int delay;
  int ready_mode;
  int gap_mode;
  int ext_mode;
  int timeout_cycles;
  int phase_ps;
  real core_period_ns;

  // Checks that a run switches on
  bit strict_rate;
  bit plausible_rate;
  bit measure_window;
  bit use_vectors;
  bit drain;
  bit count_extremes;
  bit note_sweep;
  bit count_erasures;

  // Decoder models, reset with the core
  int epoch;
  int core_received;
  int core_sent;
  int enhanced_received;
  int enhanced_sent;

  dmap_tb_decoder #(.LINK(CORE_LINK), .WIDTH(12)) core_decoder (
    .clock      (core_clk),
    .reset_n    (core_rst_n),
    .epoch      (epoch),
    .delay      (delay),
    .ready_mode (ready_mode),
    .gap_mode   (gap_mode),
    .ext_mode   (ext_mode),
    .seed       (seed),
    .llr_valid  (cdec_llr_valid),
    .llr_ready  (cdec_llr_ready),
    .llr_last   (cdec_llr_last),
    .llr_data   (cdec_llr_data),
    .ext_valid  (cdec_ext_valid),
    .ext_ready  (cdec_ext_ready),
    .ext_data   (cdec_ext_data),
    .received   (core_received),
    .sent       (core_sent)
  );

  dmap_tb_decoder #(.LINK(ENHANCED_LINK), .WIDTH(48)) enhanced_decoder (
    .clock      (core_clk),
    .reset_n    (core_rst_n),
    .epoch      (epoch),
    .delay      (delay),
    .ready_mode (ready_mode),
    .gap_mode   (gap_mode),
    .ext_mode   (ext_mode),
    .seed       (seed),
    .llr_valid  (edec_llr_valid),
    .llr_ready  (edec_llr_ready),
    .llr_last   (edec_llr_last),
    .llr_data   (edec_llr_data),
    .ext_valid  (edec_ext_valid),
    .ext_ready  (edec_ext_ready),
    .ext_data   (edec_ext_data),
    .received   (enhanced_received),
    .sent       (enhanced_sent)
  );

  // Errors and the end of a run
  int errors;
  bit finished;
  longint first_error_cycle;
  longint core_cycle;
  bit judging;

  task automatic fail(string message);
    errors++;
    if (errors == 1)
      first_error_cycle = core_cycle;
    if (errors <= 20)
      $display("BENCH FAIL: %s (core cycle %0d, %0t)", message, core_cycle, $time);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("run %s: %0d windows checked, %0d core and %0d enhanced beats, %0d core cycles, %0d pass turnarounds timed",
             test, windows_checked, beats_checked[CORE_LINK], beats_checked[ENHANCED_LINK], core_cycle, interlocks_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Pseudo-random numbers of the stimulus, independent of $urandom
  int unsigned random_state;

  function automatic int below(int n);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % n);
  endfunction

  // Clocks
  task automatic start_clocks();
    core_clk = 1'b0;
    cell_clk = 1'b0;
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(phase_ps / 1000.0);
        forever begin
          cell_clk = 1'b1;
          #(CELL_PERIOD_NS / 2.0);
          cell_clk = 1'b0;
          #(CELL_PERIOD_NS / 2.0);
        end
      end
    join_none
  endtask

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Equalizer model and packet parser model (cell_clk)

  logic [28:0] equalizer_queue [$];
  bit equalizer_gaps;
  bit equalizer_follows_reset;
  bit equalizer_withdraw;
  int accepted;
  // beats taken and not yet parsed, with the core_clk edge on which each leaves the queue
  logic [28:0] taken_queue [$];
  longint taken_due [$];
  bit [1:0] core_side_core_seen;
  bit [1:0] core_side_cell_seen;
  event header_sent;
  logic [28:0] next_beat;

  // Parser state
  bit packet_open;
  int packet_count;
  packet_t packet_beats;
  bit pending_valid;
  packet_t pending;
  int fill_count;
  int windows_complete;
  realtime window_done_time;

  // Windows by slot (window number modulo 4)
  logic [27:0] window_cells [4][CELLS];
  packet_t window_packet [4];
  levels_t window_levels [4];
  int window_passes [4];
  longint window_done_cycle [4];

  // Cell-side reset checks
  int core_low_edges;
  int cell_released_edges;
  bit cell_ready_seen;

  task automatic parser_reset();
    packet_open = 1'b0;
    packet_count = 0;
    pending_valid = 1'b0;
    fill_count = 0;
  endtask

  task automatic parse_beat(logic cfg, logic [27:0] data);
    int slot;
    if (cfg) begin
      if (data[27:20] == 8'(HEADER_CODE)) begin
        packet_open = 1'b1;
        packet_beats[0] = data;
        packet_count = 1;
        -> header_sent;
      end else if (packet_open && data[27:20] != 8'h00) begin
        packet_open = 1'b0;
      end else if (packet_open) begin
        packet_beats[packet_count] = data;
        packet_count++;
        if (packet_count == 9) begin
          pending = packet_beats;
          pending_valid = 1'b1;
          packet_open = 1'b0;
        end
      end
      return;
    end

    packet_open = 1'b0;
    if (!pending_valid)
      return;

    slot = windows_complete % 4;
    if (fill_count == 0) begin
      for (int link = 0; link < 2; link++)
        if (window_sequence[link] < windows_complete - 3)
          fail("bench: a window slot is reused before its window is checked");
      window_packet[slot] = pending;
      window_levels[slot] = composite_levels(pending);
      window_passes[slot] = packet_passes(pending);
    end
    window_cells[slot][fill_count] = data;
    fill_count++;
    if (fill_count == CELLS) begin
      fill_count = 0;
      window_done_cycle[slot] = core_cycle;
      window_done_time = $realtime;
      windows_complete++;
    end
  endtask

  always @(posedge cell_clk) begin
    if (cell_valid && cell_ready) begin
      accepted++;
      taken_queue.push_back({cell_cfg, cell_data});
      taken_due.push_back(core_cycle + 3);
      if (cell_cfg && cell_data[27:20] == 8'(HEADER_CODE))
        -> header_sent;
    end

    // an offered beat stays until it is taken, unless the equalizer itself is reset
    if (!cell_valid || cell_ready || equalizer_withdraw) begin
      if (equalizer_queue.size() > 0 && !(equalizer_follows_reset && !cell_rst_n)
          && !(equalizer_gaps && below(4) == 0)) begin
        next_beat = equalizer_queue.pop_front();
        cell_valid <= 1'b1;
        cell_cfg <= next_beat[28];
        cell_data <= next_beat[27:0];
      end else begin
        cell_valid <= 1'b0;
        cell_cfg <= below(2) == 0;
        cell_data <= 28'(below(1 << 28));
      end
    end
    equalizer_withdraw = 1'b0;

    // resets seen from the cell side
    if (judging) begin
      if (!cell_rst_n && cell_ready)
        fail("cell_ready high while cell_rst_n is low");
      if (core_low_edges >= 3 && cell_ready)
        fail("cell_ready still high three cell_clk cycles into a core reset");
      // The later release passes two synchronizer flops and then the ready flop, so ready can
      // only rise on the third edge.
      if (core_rst_n && cell_rst_n && cell_released_edges < 3 && cell_ready)
        fail($sformatf("cell_ready high %0d cell_clk edges after the later reset release, before the synchronizers let go",
                       cell_released_edges));
      if (cell_released_edges >= 1 && cell_ready)
        cell_ready_seen = 1'b1;
      if (cell_released_edges == 6 && !cell_ready_seen)
        fail("cell_ready not high within six cell_clk cycles of the later reset release");
      if ($isunknown({cell_ready}))
        fail("cell_ready unknown");
    end
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    if (core_rst_n && cell_rst_n) begin
      if (cell_released_edges < 1000)
        cell_released_edges++;
    end else begin
      cell_released_edges = 0;
      cell_ready_seen = 1'b0;
    end
  end

  // Core side of the cell input group, as the interface's Resets section gives it. Each reset
  // port is seen two core_clk edges late. Either port stops the input queue and clears the
  // parser and the window fill; only the cell reset empties the queue. A beat that the cell
  // side took leaves the queue on the third core_clk edge after the cell_clk edge that took
  // it, or, after a stop, one beat an edge in order. The model assumes that the window fill
  // takes every cell at once: the bench places core resets only while a window memory is free.
  always @(posedge core_clk) begin
    logic [28:0] beat;
    if (core_side_core_seen[1] && core_side_cell_seen[1] && taken_queue.size() > 0
        && taken_due[0] <= core_cycle + 1) begin
      beat = taken_queue.pop_front();
      void'(taken_due.pop_front());
      parse_beat(beat[28], beat[27:0]);
    end
    core_side_core_seen = {core_side_core_seen[0], core_rst_n};
    core_side_cell_seen = {core_side_cell_seen[0], cell_rst_n};
    if (!core_side_core_seen[1] || !core_side_cell_seen[1])
      parser_reset();
    if (!core_side_cell_seen[1]) begin
      taken_queue.delete();
      taken_due.delete();
    end
  end

  // Scoreboard (core_clk)

  // Position of each link in the expected stream
  int window_sequence [2];
  int window_pass [2];
  int window_cell [2];
  int beat_serial [2];
  int beats_checked [2];
  int windows_checked_link [2];
  int windows_checked;

  // Extrinsic values returned for each slot, pass parity and cell
  logic [11:0] core_ext_store [4][2][CELLS];
  logic [47:0] enhanced_ext_store [4][2][CELLS];
  int pass_base [2][4][2];

  // Timing of passes and windows
  longint pass_first_cycle [2];
  longint pass_last_cycle [2];
  longint pass_low_start [2];
  longint pass_bursts_start [2];
  longint pass_excess_start [2];
  longint window_first_cycle [16];
  longint last_pass_first_cycle [16];
  longint last_progress_cycle [2];
  longint either_low_cycles;
  longint low_bursts;
  longint low_run;
  longint low_excess;
  bit either_low_before;

  // Vectors
  logic [31:0] vector_beats [VECTOR_BEATS];
  logic [15:0] vector_core_llr [VECTOR_BEATS];
  logic [51:0] vector_enhanced_llr [VECTOR_BEATS];
  logic [15:0] vector_core_ext [VECTOR_BEATS];
  logic [51:0] vector_enhanced_ext [VECTOR_BEATS];
  int vector_llr_lines;

  // Saturation coverage
  int llr_at_limit [2];
  int priors_at_limit [2];

  // Distance bits at which each level decided an LLR in the sweep run
  logic [9:0] winner_distances [32];

  // Erasure coverage, by link and field
  int erased_beats [2];
  int single_erasures [2];
  int neighbour_fields [2];
  int erasures_decided [2][8];

  // Read issue after a stall
  bit resume_watch;
  int both_low_run;
  int resume_edge;
  int resumes_checked;
  bit interlock_timing;
  int interlocks_checked;
  longint ext_taken_cycle [2][EXT_HISTORY];

  // Link checks
  int core_released_edges;
  bit ext_ready_seen [2];
  int ext_ready_low [2];
  logic previous_valid [2];
  logic previous_ready [2];
  logic previous_last [2];
  logic [47:0] previous_data [2];

  task automatic check_beat(int link, logic last, logic [47:0] data);
    int sequence_number;
    int slot;
    int pass;
    int position;
    int parity;
    int needed;
    int sent [2];
    logic [11:0] core_ext;
    logic [47:0] enhanced_ext;
    logic [11:0] core_llr;
    logic [47:0] enhanced_llr;
    logic [47:0] expected;
    logic expected_last;
    logic [51:0] file_word;
    string name;

    name = link == CORE_LINK ? "cdec" : "edec";
    sequence_number = window_sequence[link];
    if (sequence_number >= windows_complete) begin
      fail($sformatf("%s_llr beat with no complete window behind it", name));
      return;
    end
    slot = sequence_number % 4;
    pass = window_pass[link];
    position = window_cell[link];
    parity = pass % 2;

    // priors of the previous pass, which must have been returned already
    core_ext = '0;
    enhanced_ext = '0;
    if (pass > 0) begin
      sent[CORE_LINK] = core_sent;
      sent[ENHANCED_LINK] = enhanced_sent;
      for (int other = 0; other < 2; other++) begin
        needed = pass_base[other][slot][1 - parity] + position;
        if (sent[other] <= needed)
          fail($sformatf("%s_llr beat of cell %0d pass %0d before its prior from link %0d was returned",
                         name, position, pass + 1, other));
      end
      core_ext = core_ext_store[slot][1 - parity][position];
      enhanced_ext = enhanced_ext_store[slot][1 - parity][position];
      if (interlock_timing && position == 0)
        check_interlock(name, pass, pass_base[CORE_LINK][slot][1 - parity], pass_base[ENHANCED_LINK][slot][1 - parity],
                        pass_last_cycle[link]);
    end

    cell_llrs(window_cells[slot][position], window_levels[slot], core_ext, enhanced_ext, core_llr, enhanced_llr);
    if (link == CORE_LINK) begin
      expected = {36'b0, core_llr};
      expected_last = position == CELLS - 1;
    end else begin
      expected = enhanced_llr;
      expected_last = position % ENHANCED_CELLS == ENHANCED_CELLS - 1;
    end

    if (data != expected || last != expected_last)
      fail($sformatf("%s_llr window %0d pass %0d cell %0d: got last %0b data %h, expected last %0b data %h",
                     name, sequence_number, pass + 1, position, last, data, expected_last, expected));

    if (use_vectors) begin
      if (link == CORE_LINK)
        file_word = {3'b0, vector_core_llr[beat_serial[link] % VECTOR_BEATS][12], 36'b0,
                     vector_core_llr[beat_serial[link] % VECTOR_BEATS][11:0]};
      else
        file_word = vector_enhanced_llr[beat_serial[link] % VECTOR_BEATS];
      if (beat_serial[link] >= vector_llr_lines)
        fail($sformatf("%s_llr beat %0d beyond the case file", name, beat_serial[link]));
      else if (file_word[47:0] != expected || file_word[48] != expected_last)
        fail($sformatf("bench: reference model and case file differ at %s beat %0d", name, beat_serial[link]));
    end

    if (count_extremes) begin
      for (int f = 0; f < (link == CORE_LINK ? 2 : 8); f++) begin
        if (signed6(expected[6 * f +: 6]) == LLR_LIMIT || signed6(expected[6 * f +: 6]) == -LLR_LIMIT)
          llr_at_limit[link]++;
        if (pass > 0 && f < 2 && prior_of(core_ext[6 * f +: 6]) inside {4'd7, 4'h9})
          priors_at_limit[link]++;
      end
    end

    if (count_erasures && pass > 0 && link == CORE_LINK)
      note_erasures(window_cells[slot][position], window_levels[slot], core_ext, enhanced_ext, core_llr, enhanced_llr);

    if (note_sweep && link == CORE_LINK)
      for (int d = 0; d < 2; d++)
        note_winners(signed10(window_cells[slot][position][10 * d +: 10]), int'(window_cells[slot][position][27:20]),
                     window_levels[slot], cell_priors(core_ext, enhanced_ext, d), winner_distances);

    // record this beat's extrinsic value for the next pass
    if (link == CORE_LINK)
      core_ext_store[slot][parity][position] = 12'(ext_value(link, epoch, beat_serial[link], ext_mode, seed));
    else
      enhanced_ext_store[slot][parity][position] = ext_value(link, epoch, beat_serial[link], ext_mode, seed);

    if (position == 0) begin
      pass_base[link][slot][parity] = beat_serial[link];
      if (pass > 0 && strict_rate) begin
        if (core_cycle - pass_last_cycle[link] > delay + TURNAROUND_MARGIN)
          fail($sformatf("%s pass %0d started %0d cycles after the previous pass, over the turnaround budget",
                         name, pass + 1, core_cycle - pass_last_cycle[link]));
      end
      pass_first_cycle[link] = core_cycle;
      pass_low_start[link] = either_low_cycles;
      pass_bursts_start[link] = low_bursts;
      pass_excess_start[link] = low_excess;
      if (link == CORE_LINK && pass == 0 && sequence_number < 16)
        window_first_cycle[sequence_number] = core_cycle;
      if (link == CORE_LINK && pass == window_passes[slot] - 1 && sequence_number < 16)
        last_pass_first_cycle[sequence_number] = core_cycle;
      if (link == CORE_LINK && pass == 0 && sequence_number == 1 && measure_window)
        report_window();
    end

    beat_serial[link]++;
    beats_checked[link]++;
    last_progress_cycle[link] = core_cycle;
    window_cell[link]++;
    if (window_cell[link] == CELLS) begin
      check_pass_rate(link, name, pass);
      pass_last_cycle[link] = core_cycle;
      window_cell[link] = 0;
      window_pass[link]++;
      if (window_pass[link] == window_passes[slot]) begin
        window_pass[link] = 0;
        window_sequence[link]++;
        windows_checked_link[link]++;
        windows_checked = windows_checked_link[CORE_LINK] < windows_checked_link[ENHANCED_LINK] ?
                          windows_checked_link[CORE_LINK] : windows_checked_link[ENHANCED_LINK];
      end
    end
  endtask

  // An erased field decides the cell when reading it as -31, which release 1.1's clip makes -7,
  // changes one of the cell's LLRs.
  task automatic note_erasures(input logic [27:0] sample, input levels_t levels, input logic [11:0] core_ext,
                               input logic [47:0] enhanced_ext, input logic [11:0] core_llr,
                               input logic [47:0] enhanced_llr);
    logic [47:0] ext [2];
    logic [47:0] clipped [2];
    logic [11:0] clipped_core_llr;
    logic [47:0] clipped_enhanced_llr;
    int fields;
    int erased;
    ext[CORE_LINK] = {36'b0, core_ext};
    ext[ENHANCED_LINK] = enhanced_ext;
    for (int link = 0; link < 2; link++) begin
      fields = link == CORE_LINK ? 2 : 8;
      erased = 0;
      for (int f = 0; f < fields; f++) begin
        if (ext[link][6 * f +: 6] inside {6'h21, 6'h1F})
          neighbour_fields[link]++;
        if (ext[link][6 * f +: 6] == ERASURE) begin
          erased++;
          clipped = ext;
          clipped[link][6 * f +: 6] = 6'h21;
          cell_llrs(sample, levels, clipped[CORE_LINK][11:0], clipped[ENHANCED_LINK], clipped_core_llr,
                    clipped_enhanced_llr);
          if (clipped_core_llr != core_llr || clipped_enhanced_llr != enhanced_llr)
            erasures_decided[link][f]++;
        end
      end
      if (erased == fields)
        erased_beats[link]++;
      else if (erased == 1)
        single_erasures[link]++;
    end
  endtask

  // The first read of a pass waits for the first cell's priors once the previous pass has left the
  // port. Its beat must then follow the later of the two extrinsic beats by a fixed count.
  task automatic check_interlock(string name, int pass, int core_serial, int enhanced_serial, longint previous_last);
    longint later;
    later = ext_taken_cycle[CORE_LINK][core_serial % EXT_HISTORY];
    if (ext_taken_cycle[ENHANCED_LINK][enhanced_serial % EXT_HISTORY] > later)
      later = ext_taken_cycle[ENHANCED_LINK][enhanced_serial % EXT_HISTORY];
    if (later <= previous_last)
      return;
    interlocks_checked++;
    if (core_cycle - later != PRIOR_TO_BEAT)
      fail($sformatf("%s_llr beat of cell 0 pass %0d came %0d cycles after its last prior was taken, expected %0d",
                     name, pass + 1, core_cycle - later, PRIOR_TO_BEAT));
  endtask

  task automatic check_pass_rate(int link, string name, int pass);
    longint duration;
    longint low;
    longint bursts;
    longint excess;
    duration = core_cycle - pass_first_cycle[link];
    low = either_low_cycles - pass_low_start[link];
    bursts = low_bursts - pass_bursts_start[link];
    excess = low_excess - pass_excess_start[link];
    if (strict_rate && (duration < PASS_CYCLES - 16 || duration > PASS_CYCLES + 16))
      fail($sformatf("%s pass %0d took %0d cycles from first to last beat, expected %0d",
                     name, pass + 1, duration, PASS_CYCLES));
    if (plausible_rate) begin
      $display("%s pass %0d: %0d cycles, ready low in %0d cycles, %0d of them beyond the queue's slack in %0d long drops",
               name, pass + 1, duration, low, excess, bursts);
      if (duration < PASS_CYCLES - 128 || duration > PASS_CYCLES + excess + 4 * bursts + 64)
        fail($sformatf("%s pass %0d took %0d cycles, more than %0d cycles of long ready drops explain",
                       name, pass + 1, duration, excess));
    end
  endtask

  task automatic report_window();
    longint cycles;
    cycles = core_cycle - window_first_cycle[0];
    $display("FIGURE window_cycles %0d", cycles);
    if (window_done_cycle[1] >= last_pass_first_cycle[0])
      fail("bench: the second window was not complete before the first window's last pass");
    if (cycles > WINDOW_GOAL)
      fail($sformatf("window of four passes took %0d cycles, over %0d", cycles, WINDOW_GOAL));
  endtask

  // Edge r is the first with both readies high again. The queued beats leave at r to r + 7, the
  // read that their room allows is issued at r + 2, and its beat is valid at r + 15.
  task automatic check_resume();
    if (!cdec_llr_ready || !edec_llr_ready) begin
      fail("bench: ready fell again before the first beat after a stall");
      resume_edge = -1;
      return;
    end
    if (resume_edge < QUEUE_DEPTH && !(cdec_llr_valid && edec_llr_valid))
      fail($sformatf("queued beat %0d missing %0d cycles after ready rose from a stall", resume_edge + 1, resume_edge));
    if (resume_edge >= QUEUE_DEPTH && resume_edge < ROOM_TO_BEAT && (cdec_llr_valid || edec_llr_valid))
      fail($sformatf("a ninth beat %0d cycles after ready rose from a stall, before a new read could reach the port",
                     resume_edge));
    if (resume_edge == ROOM_TO_BEAT) begin
      if (!(cdec_llr_valid && edec_llr_valid))
        fail($sformatf("no beat %0d cycles after ready rose from a stall: the read that the room allowed was late",
                       ROOM_TO_BEAT));
      resumes_checked++;
      resume_edge = -1;
      return;
    end
    resume_edge++;
  endtask

  task automatic flush_links();
    for (int link = 0; link < 2; link++) begin
      window_sequence[link] = windows_complete;
      window_pass[link] = 0;
      window_cell[link] = 0;
      beat_serial[link] = 0;
      last_progress_cycle[link] = core_cycle;
    end
  endtask

  always @(negedge core_rst_n)
    epoch++;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush_links();
      if (judging && (cdec_llr_valid || edec_llr_valid || cdec_ext_ready || edec_ext_ready))
        fail("decoder-link valid or ready high while core_rst_n is low");
      core_released_edges = 0;
      resume_edge = -1;
      both_low_run = 0;
      ext_ready_seen[CORE_LINK] = 1'b0;
      ext_ready_seen[ENHANCED_LINK] = 1'b0;
      previous_valid[CORE_LINK] = 1'b0;
      previous_valid[ENHANCED_LINK] = 1'b0;
    end else begin
      if (core_released_edges < 1000)
        core_released_edges++;

      if (judging) begin
        if ($isunknown({cdec_llr_valid, edec_llr_valid, cdec_ext_ready, edec_ext_ready}))
          fail("decoder-link valid or ready unknown");
        if ($isunknown({cdec_llr_last, edec_llr_last}))
          fail("decoder-link last unknown");

        // ready after the core release, and only short drops later
        if (cdec_ext_ready)
          ext_ready_seen[CORE_LINK] = 1'b1;
        if (edec_ext_ready)
          ext_ready_seen[ENHANCED_LINK] = 1'b1;
        if (core_released_edges == 5 && !(ext_ready_seen[CORE_LINK] && ext_ready_seen[ENHANCED_LINK]))
          fail("ext_ready not high within four core_clk cycles of the core reset release");
        if (!test_mode && core_released_edges <= 3 && (cdec_ext_ready || edec_ext_ready))
          fail($sformatf("ext_ready high %0d core_clk edges after the core reset release, before the synchronizer lets go",
                         core_released_edges - 1));
        // In test mode the port releases the core flops directly, so ready follows the first edge.
        if (test_mode && core_released_edges == 2 && !(cdec_ext_ready && edec_ext_ready))
          fail("ext_ready not high one core_clk cycle after the core reset release in test mode");
        ext_ready_low[CORE_LINK] = cdec_ext_ready ? 0 : ext_ready_low[CORE_LINK] + 1;
        ext_ready_low[ENHANCED_LINK] = edec_ext_ready ? 0 : ext_ready_low[ENHANCED_LINK] + 1;
        if (core_released_edges > 5 && (ext_ready_low[CORE_LINK] == 17 || ext_ready_low[ENHANCED_LINK] == 17))
          fail("ext_ready low for more than 16 cycles outside reset");

        // an offered beat holds until it is taken
        if (previous_valid[CORE_LINK] && !previous_ready[CORE_LINK]
            && (!cdec_llr_valid || cdec_llr_last != previous_last[CORE_LINK]
                || cdec_llr_data != previous_data[CORE_LINK][11:0]))
          fail("cdec_llr beat changed or withdrawn before it was taken");
        if (previous_valid[ENHANCED_LINK] && !previous_ready[ENHANCED_LINK]
            && (!edec_llr_valid || edec_llr_last != previous_last[ENHANCED_LINK]
                || edec_llr_data != previous_data[ENHANCED_LINK]))
          fail("edec_llr beat changed or withdrawn before it was taken");
      end
      previous_valid[CORE_LINK] = cdec_llr_valid;
      previous_ready[CORE_LINK] = cdec_llr_ready;
      previous_last[CORE_LINK] = cdec_llr_last;
      previous_data[CORE_LINK] = {36'b0, cdec_llr_data};
      previous_valid[ENHANCED_LINK] = edec_llr_valid;
      previous_ready[ENHANCED_LINK] = edec_llr_ready;
      previous_last[ENHANCED_LINK] = edec_llr_last;
      previous_data[ENHANCED_LINK] = edec_llr_data;

      // beats after both links held ready low until reads stopped
      if (judging && resume_watch && resume_edge < 0 && cdec_llr_ready && edec_llr_ready
          && both_low_run >= STALL_CYCLES)
        resume_edge = 0;
      if (resume_edge >= 0)
        check_resume();
      both_low_run = (!cdec_llr_ready && !edec_llr_ready) ? both_low_run + 1 : 0;

      // The output queue absorbs about eight cycles of each spell of ready low, so only the rest may cost throughput.
      if (!cdec_llr_ready || !edec_llr_ready) begin
        either_low_cycles++;
        low_run++;
        either_low_before = 1'b1;
      end else begin
        if (low_run > QUEUE_SLACK) begin
          low_excess += low_run - QUEUE_SLACK;
          low_bursts++;
        end
        low_run = 0;
        either_low_before = 1'b0;
      end

      if (cdec_ext_valid && cdec_ext_ready)
        ext_taken_cycle[CORE_LINK][core_sent % EXT_HISTORY] = core_cycle;
      if (edec_ext_valid && edec_ext_ready)
        ext_taken_cycle[ENHANCED_LINK][enhanced_sent % EXT_HISTORY] = core_cycle;

      if (cdec_llr_valid && cdec_llr_ready)
        check_beat(CORE_LINK, cdec_llr_last, {36'b0, cdec_llr_data});
      if (edec_llr_valid && edec_llr_ready)
        check_beat(ENHANCED_LINK, edec_llr_last, edec_llr_data);
    end

    // watchdogs
    for (int link = 0; link < 2; link++) begin
      if (window_sequence[link] >= windows_complete)
        last_progress_cycle[link] = core_cycle;
      else if (core_cycle - last_progress_cycle[link] > delay + 4000) begin
        fail($sformatf("link %0d stalled with window %0d pass %0d cell %0d outstanding", link,
                       window_sequence[link], window_pass[link] + 1, window_cell[link]));
        finish_run();
      end
    end
    if (core_cycle > timeout_cycles) begin
      fail("watchdog: the run did not finish in time");
      finish_run();
    end
    if (errors >= 8 || (errors > 0 && core_cycle > first_error_cycle + 200))
      finish_run();
  end

  // While a link's valid is low, its data and last hold the last beat sent, zero after reset.
  logic [48:0] sent_beat [2];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      sent_beat[CORE_LINK] = '0;
      sent_beat[ENHANCED_LINK] = '0;
    end
    if (judging) begin
      if (!cdec_llr_valid && {cdec_llr_last, 36'b0, cdec_llr_data} !== sent_beat[CORE_LINK])
        fail($sformatf("cdec_llr last %b data %h while valid is low, the last beat sent was last %b data %h",
                       cdec_llr_last, cdec_llr_data, sent_beat[CORE_LINK][48], sent_beat[CORE_LINK][11:0]));
      if (!edec_llr_valid && {edec_llr_last, edec_llr_data} !== sent_beat[ENHANCED_LINK])
        fail($sformatf("edec_llr last %b data %h while valid is low, the last beat sent was last %b data %h",
                       edec_llr_last, edec_llr_data, sent_beat[ENHANCED_LINK][48], sent_beat[ENHANCED_LINK][47:0]));
    end
    if (core_rst_n && cdec_llr_valid && cdec_llr_ready)
      sent_beat[CORE_LINK] = {cdec_llr_last, 36'b0, cdec_llr_data};
    if (core_rst_n && edec_llr_valid && edec_llr_ready)
      sent_beat[ENHANCED_LINK] = {edec_llr_last, edec_llr_data};
  end

  // Stimulus

  function automatic packet_t make_packet(int core_level, int gain, int passes, int levels [16]);
    packet_t packet;
    packet[0] = {8'(HEADER_CODE), 2'(passes - 1), 8'(gain), 10'(core_level)};
    for (int k = 1; k <= 8; k++)
      packet[k] = {8'h00, 10'(levels[2 * k - 1]), 10'(levels[2 * k - 2])};
    return packet;
  endfunction

  // Non-uniform enhanced levels, Gray labelled from the lowest up. Half of the tables take
  // the labels in a random order instead, so that every label gets to sit at an edge.
  function automatic packet_t random_packet(int passes);
    int amplitude [8];
    int position [16];
    int label [16];
    int levels [16];
    int sum;
    int other;
    int swap;
    sum = 0;
    for (int k = 0; k < 8; k++) begin
      sum += 8 + below(56);
      amplitude[k] = clip(sum, 0, 511);
    end
    for (int p = 0; p < 8; p++) begin
      position[p] = -amplitude[7 - p];
      position[p + 8] = amplitude[p];
    end
    for (int p = 0; p < 16; p++)
      label[p] = p ^ (p >> 1);
    if (below(2) == 0) begin
      for (int p = 15; p > 0; p--) begin
        other = below(p + 1);
        swap = label[p];
        label[p] = label[other];
        label[other] = swap;
      end
    end
    for (int p = 0; p < 16; p++)
      levels[label[p]] = position[p];
    return make_packet(120 + below(240), 32 + below(224), passes, levels);
  endfunction

  // Samples mostly near the composite levels and at low reliability, so that LLRs stay inside the clip.
  // One cell in five lies anywhere at a reliability of 0 to 3, which brings distances of some
  // hundreds into the winning metrics.
  function automatic logic [27:0] random_cell(levels_t levels, bit extremes);
    int y [2];
    int rel;
    int roll;
    bit far;
    far = !extremes && below(5) == 0;
    for (int d = 0; d < 2; d++) begin
      if (extremes && below(5) < 2)
        y[d] = below(2) == 0 ? 511 : -512;
      else if (far)
        y[d] = below(1024) - 512;
      else if (below(5) < 4)
        y[d] = clip(signed10(levels[below(32)]) + below(41) - 20, -512, 511);
      else
        y[d] = clip(signed10(levels[below(32)]) + below(201) - 100, -512, 511);
    end
    roll = below(100);
    if (far)
      rel = below(4);
    else if (extremes && roll < 40)
      rel = below(2) == 0 ? 255 : 0;
    else if (roll < 70)
      rel = 1 + below(12);
    else if (roll < 90)
      rel = 13 + below(48);
    else
      rel = below(256);
    return {8'(rel), 10'(y[1]), 10'(y[0])};
  endfunction

  // Enhanced level whose scaled value is exactly the target
  function automatic int table_level_for(int gain, int target);
    for (int t = -512; t < 512; t++)
      if ((gain * t + 128) >>> 8 == target)
        return t;
    return 0;
  endfunction

  // 32 adjacent levels at one end of the range, with the enhanced labels in a random order
  function automatic packet_t cluster_packet(bit high_end, int passes);
    int order [16];
    int levels [16];
    int other;
    int swap;
    for (int e = 0; e < 16; e++)
      order[e] = e;
    for (int e = 15; e > 0; e--) begin
      other = below(e + 1);
      swap = order[e];
      order[e] = order[other];
      order[other] = swap;
    end
    for (int e = 0; e < 16; e++)
      levels[e] = table_level_for(255, high_end ? 503 - order[e] : order[e] - 504);
    return make_packet(8, 255, passes, levels);
  endfunction

  // All 32 levels at one value near an end, so that only the priors decide which level wins
  function automatic packet_t flat_packet(bit high_end, int passes);
    int levels [16];
    for (int e = 0; e < 16; e++)
      levels[e] = table_level_for(255, high_end ? 509 : -510);
    return make_packet(0, 255, passes, levels);
  endfunction

  // Cells for the cluster: five in eight anywhere on the open side, at a reliability that keeps the
  // LLRs inside the clip, and the rest within four of a level taken in turn, at any reliability.
  function automatic logic [27:0] cluster_cell(levels_t levels, bit high_end, int number);
    int y [2];
    int reach;
    int distance;
    int rel;
    if (below(8) < 5) begin
      distance = 0;
      for (int d = 0; d < 2; d++) begin
        y[d] = high_end ? 479 - below(992) : below(992) - 480;
        reach = high_end ? 480 - y[d] : y[d] + 481;
        if (reach > distance)
          distance = reach;
      end
      rel = 1 + below(clip(48000 / ((2 * distance + 32) * 16), 1, 255));
      if (below(16) == 0)
        rel = below(256);
    end else begin
      for (int d = 0; d < 2; d++)
        y[d] = clip(signed10(levels[(number + 11 * d) % 32]) + below(9) - 4, -512, 511);
      rel = below(256);
    end
    return {8'(rel), 10'(y[1]), 10'(y[0])};
  endfunction

  task automatic push_packet(packet_t packet);
    for (int b = 0; b < 9; b++)
      equalizer_queue.push_back({1'b1, packet[b]});
  endtask

  task automatic push_cells(packet_t packet, int count, bit extremes);
    levels_t levels;
    levels = composite_levels(packet);
    for (int c = 0; c < count; c++)
      equalizer_queue.push_back({1'b0, random_cell(levels, extremes)});
  endtask

  task automatic push_window(packet_t packet);
    push_packet(packet);
    push_cells(packet, CELLS, 1'b0);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_equalizer_idle();
    while (equalizer_queue.size() > 0 || cell_valid)
      @(posedge cell_clk);
  endtask

  // Reset instants are placed an odd number of picoseconds off both clocks' edges, so that no
  // reset edge meets a clock edge in the same time step.
  task automatic after_cell_edge(int offset_ps);
    @(posedge cell_clk);
    #((40 * (offset_ps / 40) + 3) / 1000.0);
  endtask

  task automatic assert_reset(bit core, bit cell_side);
    if (cell_side && !core && $realtime - window_done_time < 40 * CELL_PERIOD_NS)
      fail("bench: cell reset placed too close to the end of a window");
    if (cell_side && equalizer_follows_reset) begin
      equalizer_queue.delete();
      equalizer_withdraw = 1'b1;
    end
    if (core)
      core_rst_n = 1'b0;
    if (cell_side)
      cell_rst_n = 1'b0;
  endtask

  task automatic pulse_reset(bit core, bit cell_side, int length_ps);
    assert_reset(core, cell_side);
    #((40 * (length_ps / 40)) / 1000.0);
    core_rst_n = 1'b1;
    cell_rst_n = 1'b1;
  endtask

  task automatic wait_windows(int count);
    while (windows_checked < count || window_sequence[CORE_LINK] < windows_complete
           || window_sequence[ENHANCED_LINK] < windows_complete)
      wait_core(64);
  endtask

  task automatic end_run(int windows);
    wait_windows(windows);
    if (drain)
      while (core_received != core_sent || enhanced_received != enhanced_sent)
        wait_core(64);
    // A pass too many would start one turnaround after the last beat, so we wait that long for it.
    wait_core(delay + 200);
    if (windows_checked != windows)
      fail($sformatf("%0d windows checked, the run expects %0d", windows_checked, windows));
    finish_run();
  endtask

  // Runs

  task automatic run_workload();
    strict_rate = 1'b1;
    measure_window = 1'b1;
    drain = 1'b1;
    push_window(random_packet(4));
    push_window(random_packet(4));
    end_run(2);
  endtask

  task automatic read_vectors();
    int handle;
    string names [5];
    names = '{"beats.hex", "cdec_ext.hex", "edec_ext.hex", "cdec_llr.hex", "edec_llr.hex"};
    foreach (names[n]) begin
      handle = $fopen({CASE_DIRECTORY, "/", names[n]}, "r");
      if (handle == 0) begin
        fail({"case file missing: ", CASE_DIRECTORY, "/", names[n]});
        finish_run();
      end
      $fclose(handle);
    end
    for (int b = 0; b < VECTOR_BEATS; b++) begin
      vector_beats[b] = '1;
      vector_core_ext[b] = '1;
      vector_enhanced_ext[b] = '1;
      vector_core_llr[b] = '1;
      vector_enhanced_llr[b] = '1;
    end
    $readmemh({CASE_DIRECTORY, "/beats.hex"}, vector_beats);
    $readmemh({CASE_DIRECTORY, "/cdec_ext.hex"}, vector_core_ext);
    $readmemh({CASE_DIRECTORY, "/edec_ext.hex"}, vector_enhanced_ext);
    $readmemh({CASE_DIRECTORY, "/cdec_llr.hex"}, vector_core_llr);
    $readmemh({CASE_DIRECTORY, "/edec_llr.hex"}, vector_enhanced_llr);
    for (int b = 0; b < VECTOR_BEATS; b++) begin
      dmap_tb_pkg::vector_ext[CORE_LINK][b] = {36'b0, vector_core_ext[b][11:0]};
      dmap_tb_pkg::vector_ext[ENHANCED_LINK][b] = vector_enhanced_ext[b][47:0];
    end
  endtask

  task automatic run_vectors();
    int beats;
    int lines;
    int ext_lines;
    strict_rate = 1'b1;
    use_vectors = 1'b1;
    ext_mode = EXT_FILE;
    read_vectors();

    beats = 0;
    while (beats < VECTOR_BEATS && vector_beats[beats] != '1)
      beats++;
    lines = 0;
    while (lines < VECTOR_BEATS && vector_core_llr[lines] != '1)
      lines++;
    ext_lines = 0;
    while (ext_lines < VECTOR_BEATS && vector_enhanced_ext[ext_lines] != '1)
      ext_lines++;
    vector_llr_lines = lines;
    $display("vectors: %0d input beats, %0d LLR beats per link, %0d extrinsic beats", beats, lines, ext_lines);
    if (beats == 0 || lines == 0 || ext_lines < lines)
      fail("case files are empty or short");

    for (int b = 0; b < beats; b++)
      equalizer_queue.push_back(vector_beats[b][28:0]);
    wait_windows(1);
    while (beat_serial[CORE_LINK] < lines || beat_serial[ENHANCED_LINK] < lines)
      wait_core(64);
    end_run(1);
  endtask

  // Both links hold ready low until reads stop, then keep it high until the next read's beat is out
  task automatic hold_and_resume(int count);
    int checked;
    checked = resumes_checked;
    resume_watch = 1'b1;
    for (int k = 0; k < count; k++) begin
      @(negedge core_clk);
      ready_mode = READY_ALWAYS;
      wait_core(40 + below(24));
      @(negedge core_clk);
      ready_mode = READY_HELD;
      wait_core(STALL_CYCLES + 4 + below(40));
      @(negedge core_clk);
      ready_mode = READY_ALWAYS;
      wait_core(ROOM_TO_BEAT + 8);
    end
    resume_watch = 1'b0;
    if (resumes_checked - checked != count)
      fail($sformatf("bench: %0d of %0d stalls checked", resumes_checked - checked, count));
  endtask

  task automatic run_backpressure();
    plausible_rate = 1'b1;
    interlock_timing = 1'b0;
    ready_mode = READY_DROPS;
    gap_mode = 1;
    equalizer_gaps = 1'b1;
    push_window(random_packet(2));

    // held stalls early in the first pass, where only the queues hold reads back
    while (window_pass[CORE_LINK] != 0 || window_cell[CORE_LINK] < 400)
      wait_core(16);
    hold_and_resume(12);
    @(negedge core_clk);
    ready_mode = READY_DROPS;
    $display("backpressure: %0d held stalls checked", resumes_checked);
    end_run(1);
  endtask

  // Packets that the parser must drop or supersede around two windows
  task automatic run_config_change();
    packet_t first;
    packet_t second;
    packet_t superseded;
    packet_t broken;
    packet_t late;
    strict_rate = 1'b1;
    superseded = random_packet(2);
    first = random_packet(1);
    second = random_packet(2);
    broken = random_packet(2);
    // a pass count of its own, so that a mid-window packet leaking into the open window shows
    late = random_packet(3);

    // a table beat with no packet open, then two complete packets
    equalizer_queue.push_back({1'b1, 8'h00, 20'(below(1 << 20))});
    push_packet(superseded);
    push_packet(first);

    // a packet in the middle of the first window applies to the second
    push_cells(first, 4000, 1'b0);
    push_packet(second);
    push_cells(first, CELLS - 4000, 1'b0);

    // a table beat with a wrong code, a stray table beat, and a packet cut short by a cell
    for (int b = 0; b < 4; b++)
      equalizer_queue.push_back({1'b1, broken[b]});
    equalizer_queue.push_back({1'b1, 8'h3C, broken[4][19:0]});
    for (int b = 5; b < 9; b++)
      equalizer_queue.push_back({1'b1, broken[b]});
    equalizer_queue.push_back({1'b1, 8'h00, 20'(below(1 << 20))});
    for (int b = 0; b < 5; b++)
      equalizer_queue.push_back({1'b1, broken[b]});

    // second window, with a header that restarts an open packet in its middle
    push_cells(second, 3000, 1'b0);
    for (int b = 0; b < 3; b++)
      equalizer_queue.push_back({1'b1, broken[b]});
    push_packet(late);
    push_cells(second, CELLS - 3000, 1'b0);

    wait_windows(2);
    if (window_packet[0] != first || window_packet[1] != second)
      fail("bench: parser model took the wrong packets");
    end_run(2);
  endtask

  task automatic run_saturation();
    int levels [16];
    packet_t packet;
    levels_t composite;
    int low;
    int high;
    levels = '{-512, 511, -400, 400, -300, 300, -200, 200, -100, 100, -50, 50, -20, 20, -511, 510};
    packet = make_packet(-512, 255, 2, levels);
    composite = composite_levels(packet);
    low = 0;
    high = 0;
    for (int l = 0; l < 32; l++) begin
      if (signed10(composite[l]) == -512)
        low++;
      if (signed10(composite[l]) == 511)
        high++;
    end
    if (low == 0 || high == 0)
      fail("bench: saturation levels do not clip");

    strict_rate = 1'b1;
    count_extremes = 1'b1;
    ext_mode = EXT_EXTREME;
    push_packet(packet);
    push_cells(packet, CELLS, 1'b1);
    wait_windows(1);
    $display("saturation: %0d and %0d levels clipped low and high, %0d core and %0d enhanced LLRs at the limit, %0d core priors at 7",
             low, high, llr_at_limit[CORE_LINK], llr_at_limit[ENHANCED_LINK], priors_at_limit[CORE_LINK]);
    if (llr_at_limit[CORE_LINK] == 0 || llr_at_limit[ENHANCED_LINK] == 0 || priors_at_limit[CORE_LINK] == 0)
      fail("bench: saturation run did not reach the limits");
    end_run(1);
  endtask

  // Core reset alone while the enhanced decoder owes beats and the next window fills
  task automatic run_reset_core();
    int target;
    strict_rate = 1'b1;
    push_window(random_packet(2));
    push_window(random_packet(2));
    push_window(random_packet(1));
    target = 2200 + below(400);
    while (window_sequence[CORE_LINK] == 0 && window_cell[CORE_LINK] < target)
      wait_core(16);
    after_cell_edge(below(18080));
    $display("core reset at core cell %0d: core decoder holds %0d beats, enhanced decoder owes %0d",
             window_cell[CORE_LINK], core_received - core_sent, enhanced_received - enhanced_sent);
    if (core_received == core_sent || enhanced_received == enhanced_sent || fill_count == 0)
      fail("bench: core reset missed the decoders' pending beats or the window fill");
    pulse_reset(1'b1, 1'b0, 150000 + below(250000));
    wait_windows(1);
    while (core_received != core_sent || enhanced_received != enhanced_sent)
      wait_core(64);
    test_mode_resets();
    end_run(1);
  endtask

  // With test_mode high and the block idle, each reset port clears and releases its own domain
  // directly. The core flops must keep running while core_rst_n is high.
  task automatic test_mode_resets();
    @(negedge core_clk);
    test_mode = 1'b1;
    repeat (16) begin
      @(posedge core_clk);
      if (!cdec_ext_ready || !edec_ext_ready || !cell_ready)
        fail("ext_ready or cell_ready low in test mode with both resets high");
    end

    after_cell_edge(below(18080));
    assert_reset(1'b1, 1'b0);
    #0.5;
    if (cdec_ext_ready || edec_ext_ready || cdec_llr_valid || edec_llr_valid)
      fail("decoder-link valid or ready still high just after core_rst_n fell in test mode");
    #150.0;
    core_rst_n = 1'b1;
    wait_core(8);

    after_cell_edge(below(18080));
    assert_reset(1'b0, 1'b1);
    #0.5;
    if (cell_ready)
      fail("cell_ready still high just after cell_rst_n fell in test mode");
    #150.0;
    cell_rst_n = 1'b1;
    repeat (8) @(posedge cell_clk);
    if (!cell_ready || !cdec_ext_ready || !edec_ext_ready)
      fail("ready low after both test-mode resets ended");

    @(negedge core_clk);
    test_mode = 1'b0;
    $display("test mode: reset ports checked");
  endtask

  // Cell reset alone while one window is demapped and the next is partly full
  task automatic run_reset_cell();
    int target;
    strict_rate = 1'b1;
    equalizer_follows_reset = 1'b1;
    push_window(random_packet(2));
    push_window(random_packet(1));
    target = 2000 + below(4000);
    while (windows_complete < 1 || fill_count < target)
      @(posedge cell_clk);
    after_cell_edge(below(18080));
    $display("cell reset at fill cell %0d, core link at cell %0d", fill_count, window_cell[CORE_LINK]);
    assert_reset(1'b0, 1'b1);
    #((150000 + 40 * below(6000)) / 1000.0);
    push_window(random_packet(1));
    cell_rst_n = 1'b1;
    end_run(2);
  endtask

  // Short stream that never completes a window
  task automatic push_fragment();
    packet_t packet;
    packet = random_packet(1);
    push_packet(packet);
    push_cells(packet, 40, 1'b0);
  endtask

  // One reset of exactly the minimum length, placed a number of cell cycles and a fraction after a header transfer
  task automatic sweep_reset(bit core, bit cell_side, int step);
    int offset_ps;
    offset_ps = (step % 6) * 18080 + (step % 4) * 4520;
    push_fragment();
    @(header_sent);
    #((offset_ps + 3) / 1000.0);
    pulse_reset(core, cell_side, 150000);
    wait_equalizer_idle();
  endtask

  // A packet and some cells of its window
  task automatic push_fragment_cells(int count);
    packet_t packet;
    packet = random_packet(1);
    push_packet(packet);
    push_cells(packet, count, 1'b0);
  endtask

  // A window whose header is on the port, with cell_ready high, when core_rst_n falls alone
  // for the minimum length, before the cell_clk edge that takes the header. The equalizer goes
  // on. The cell side takes the header and the beats after it until it sees the reset, and the
  // block must parse them after the release, so that the window is demapped in full.
  task automatic reset_at_header(packet_t packet);
    int taken_before;
    int offset_ps;
    push_window(packet);
    while (!(cell_valid && equalizer_queue.size() == 8 + CELLS)) begin
      @(posedge cell_clk);
      #0.001;
    end
    if (!cell_cfg || cell_data != packet[0] || !cell_ready || !core_rst_n || !cell_rst_n)
      fail("bench: the window's header is not offered to a ready port");
    taken_before = accepted;
    offset_ps = 40 * (below(17000) / 40) + 3;
    #(offset_ps / 1000.0);
    assert_reset(1'b1, 1'b0);
    @(posedge cell_clk);
    #0.001;
    if (accepted != taken_before + 1)
      fail("bench: the header was not taken on the edge after the core reset fell");
    #((150000 - 18081 + offset_ps) / 1000.0);
    core_rst_n = 1'b1;
    $display("header reset: core_rst_n fell %0d ps after the header was offered, %0d beats taken in the reset",
             offset_ps + 1, accepted - taken_before);
  endtask

  // Beats taken from one fragment until the stalled block drops cell_ready for good
  task automatic count_until_stall(output int count);
    int start;
    int stalled;
    start = accepted;
    push_fragment();
    stalled = 0;
    while (stalled < 40) begin
      @(posedge cell_clk);
      stalled = (cell_valid && !cell_ready) ? stalled + 1 : 0;
    end
    count = accepted - start;
  endtask

  task automatic run_reset_sweep();
    int count;
    int first_count;
    strict_rate = 1'b1;
    equalizer_follows_reset = 1'b1;

    // no window yet: core, cell and both resets
    for (int step = 0; step < 18; step++)
      sweep_reset(step % 3 != 1, step % 3 != 0, step);

    // a core reset with a packet already offered, then one between the offer of the next
    // window's header and the cell_clk edge that takes it
    wait_equalizer_idle();
    after_cell_edge(below(18080));
    assert_reset(1'b1, 1'b0);
    #100.0;
    push_fragment_cells(200 + below(200));
    #50.0;
    core_rst_n = 1'b1;
    reset_at_header(random_packet(2));

    // first window demapped while cell resets cut the next fill short
    while (beats_checked[CORE_LINK] == 0)
      wait_core(16);
    wait_equalizer_idle();
    repeat (40) @(posedge cell_clk);
    for (int step = 0; step < 12; step++)
      sweep_reset(1'b0, 1'b1, step);
    after_cell_edge(below(18080));
    assert_reset(1'b0, 1'b1);
    #150.0;
    push_window(random_packet(1));
    cell_rst_n = 1'b1;
    wait_equalizer_idle();
    while (windows_complete < 2)
      @(posedge cell_clk);
    repeat (40) @(posedge cell_clk);

    // both windows busy: the queue must take the same number of beats after every reset
    count_until_stall(first_count);
    for (int step = 0; step < 6; step++) begin
      after_cell_edge(below(18080));
      pulse_reset(1'b0, 1'b1, 150000);
      sweep_reset(1'b0, 1'b1, step);
      count_until_stall(count);
      if (count != first_count)
        fail($sformatf("cell queue took %0d beats after a reset, %0d before", count, first_count));
    end
    $display("reset sweep: the stalled queue took %0d beats after each reset", first_count);
    if (window_sequence[CORE_LINK] != 0)
      fail("bench: the first window ended before the stalled-queue resets");
    end_run(2);
  endtask

  // Both resets together at a random point, then again with the releases apart
  task automatic run_reset_both();
    longint target;
    int core_length;
    int cell_length;
    strict_rate = 1'b1;
    equalizer_follows_reset = 1'b1;
    push_window(random_packet(2));
    push_window(random_packet(1));
    target = 2000 + below(38000);
    while (core_cycle < target)
      wait_core(16);
    after_cell_edge(below(18080));
    $display("both resets at core cycle %0d", core_cycle);
    pulse_reset(1'b1, 1'b1, 150000);

    wait_core(200);
    after_cell_edge(below(18080));
    core_length = 150000 + 40 * below(2500);
    cell_length = 150000 + 40 * below(2500);
    assert_reset(1'b1, 1'b1);
    push_window(random_packet(1));
    if (core_length < cell_length) begin
      #(core_length / 1000.0);
      core_rst_n = 1'b1;
      #((cell_length - core_length) / 1000.0);
      cell_rst_n = 1'b1;
    end else begin
      #(cell_length / 1000.0);
      cell_rst_n = 1'b1;
      #((core_length - cell_length + 40) / 1000.0);
      core_rst_n = 1'b1;
    end
    end_run(1);
  endtask

  // Every lane's levels decide LLRs at distances up to the width of the range: first 32 adjacent
  // levels at one end, then all levels at one value at the other end, where the second pass's priors
  // pick the winners and the LLRs are exactly zero.
  task automatic run_sweep();
    bit high_end;
    packet_t cluster;
    packet_t flat;
    levels_t levels;
    int low;
    int high;
    int missing;
    string end_name;
    strict_rate = 1'b1;
    note_sweep = 1'b1;
    high_end = below(2) == 0;
    end_name = "low";
    if (high_end)
      end_name = "high";
    cluster = cluster_packet(high_end, 2);
    flat = flat_packet(!high_end, 2);

    levels = composite_levels(cluster);
    low = 511;
    high = -512;
    for (int l = 0; l < 32; l++) begin
      if (signed10(levels[l]) < low)
        low = signed10(levels[l]);
      if (signed10(levels[l]) > high)
        high = signed10(levels[l]);
      for (int m = 0; m < l; m++)
        if (levels[m] == levels[l])
          fail("bench: two cluster levels are equal");
    end
    if (high - low != 31 || (high_end ? high != 511 : low != -512))
      fail($sformatf("bench: cluster levels run from %0d to %0d", low, high));
    levels = composite_levels(flat);
    for (int l = 0; l < 32; l++)
      if (levels[l] != levels[0] || signed10(levels[0]) != (high_end ? -510 : 509))
        fail("bench: flat levels differ");

    push_packet(cluster);
    levels = composite_levels(cluster);
    for (int c = 0; c < CELLS; c++)
      equalizer_queue.push_back({1'b0, cluster_cell(levels, high_end, c)});
    push_packet(flat);
    for (int c = 0; c < CELLS; c++)
      equalizer_queue.push_back({1'b0, 8'(below(256)), 10'(below(1024)), 10'(below(1024))});
    wait_windows(2);

    missing = 0;
    for (int l = 0; l < 32; l++)
      if (winner_distances[l] != '1)
        missing++;
    $display("sweep: cluster at the %s end, %0d levels never decided an LLR at some distance bit",
             end_name, missing);
    if (missing != 0)
      fail("bench: sweep left levels that never decide an LLR at every distance bit");
    end_run(2);
  endtask

  // Erased codewords on both links, and single erased fields, over a window of three passes
  task automatic run_erasure();
    int fewest;
    strict_rate = 1'b1;
    count_erasures = 1'b1;
    ext_mode = EXT_ERASURE;
    push_window(random_packet(3));
    wait_windows(1);

    fewest = CELLS;
    for (int link = 0; link < 2; link++)
      for (int f = 0; f < (link == CORE_LINK ? 2 : 8); f++)
        if (erasures_decided[link][f] < fewest)
          fewest = erasures_decided[link][f];
    $display("erasure: %0d core and %0d enhanced beats wholly erased, %0d and %0d with one erased field, %0d and %0d fields at -31 or 31",
             erased_beats[CORE_LINK], erased_beats[ENHANCED_LINK], single_erasures[CORE_LINK],
             single_erasures[ENHANCED_LINK], neighbour_fields[CORE_LINK], neighbour_fields[ENHANCED_LINK]);
    $display("erasure: every field decided at least %0d cells, where -7 in its place changes an LLR", fewest);
    for (int link = 0; link < 2; link++)
      if (erased_beats[link] == 0 || single_erasures[link] == 0 || neighbour_fields[link] == 0)
        fail($sformatf("bench: erasure run missed a kind of extrinsic value on link %0d", link));
    if (fewest == 0)
      fail("bench: an erased field never decided an LLR");
    end_run(1);
  endtask

  // Decoders slower than their turnaround budget
  task automatic run_slow_decoder();
    strict_rate = 1'b1;
    push_window(random_packet(2));
    end_run(1);
  endtask


  initial begin
    core_rst_n = 1'b1;
    cell_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cell_valid = 1'b0;
    cell_cfg = 1'b0;
    cell_data = '0;
    errors = 0;
    finished = 1'b0;
    core_cycle = 0;
    judging = 1'b0;
    epoch = 0;
    accepted = 0;
    equalizer_gaps = 1'b0;
    equalizer_follows_reset = 1'b0;
    equalizer_withdraw = 1'b0;
    windows_complete = 0;
    window_done_time = -1.0e6;
    windows_checked = 0;
    either_low_cycles = 0;
    low_bursts = 0;
    either_low_before = 1'b0;
    low_run = 0;
    low_excess = 0;
    core_low_edges = 0;
    cell_released_edges = 0;
    cell_ready_seen = 1'b0;
    core_released_edges = 0;
    resume_watch = 1'b0;
    both_low_run = 0;
    resume_edge = -1;
    resumes_checked = 0;
    interlock_timing = 1'b1;
    interlocks_checked = 0;
    for (int link = 0; link < 2; link++)
      for (int n = 0; n < EXT_HISTORY; n++)
        ext_taken_cycle[link][n] = 0;
    strict_rate = 1'b0;
    plausible_rate = 1'b0;
    measure_window = 1'b0;
    use_vectors = 1'b0;
    drain = 1'b0;
    count_extremes = 1'b0;
    note_sweep = 1'b0;
    count_erasures = 1'b0;
    vector_llr_lines = 0;
    parser_reset();
    for (int link = 0; link < 2; link++) begin
      window_sequence[link] = 0;
      window_pass[link] = 0;
      window_cell[link] = 0;
      beat_serial[link] = 0;
      beats_checked[link] = 0;
      windows_checked_link[link] = 0;
      last_progress_cycle[link] = 0;
      llr_at_limit[link] = 0;
      priors_at_limit[link] = 0;
      erased_beats[link] = 0;
      single_erasures[link] = 0;
      neighbour_fields[link] = 0;
      for (int f = 0; f < 8; f++)
        erasures_decided[link][f] = 0;
      ext_ready_low[link] = 0;
      ext_ready_seen[link] = 1'b0;
      previous_valid[link] = 1'b0;
    end
    for (int s = 0; s < 4; s++)
      window_done_cycle[s] = 0;
    for (int l = 0; l < 32; l++)
      winner_distances[l] = '0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("delay=%d", delay))
      delay = test == "slow_decoder" ? 3000 : 700;
    if (!$value$plusargs("timeout=%d", timeout_cycles))
      timeout_cycles = test == "workload" ? 320000 : test == "sweep" ? 200000 : 150000;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 11.36;
    // The cell clock starts 57 ps off the core clock's 160 ps grid, so no two edges meet.
    if (!$value$plusargs("phase_ps=%d", phase_ps)) begin
      phase_ps = seed * 37;
      for (int c = 0; c < test.len(); c++)
        phase_ps = phase_ps * 31 + test[c];
      phase_ps = 57 + 160 * ((phase_ps & 32'h7FFFFFFF) % 113);
    end
    ready_mode = READY_ALWAYS;
    gap_mode = 0;
    ext_mode = EXT_UNIFORM;
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 1;
    $display("run %s: seed %0d, decoder delay %0d, core period %.3f ns, cell clock phase %0d ps",
             test, seed, delay, core_period_ns, phase_ps);
    start_clocks();

    // power-up reset, released on each side at its own time
    #1.003;
    core_rst_n = 1'b0;
    cell_rst_n = 1'b0;
    #30.0;
    judging = 1'b1;
    after_cell_edge(below(18080));
    #((120000 + 40 * below(5000)) / 1000.0);
    if (below(2) == 0) begin
      cell_rst_n = 1'b1;
      #((40 * below(1000)) / 1000.0);
      core_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b1;
      #((40 * below(1000)) / 1000.0);
      cell_rst_n = 1'b1;
    end

    case (test)
      "workload":     run_workload();
      "vectors":      run_vectors();
      "backpressure": run_backpressure();
      "config_change": run_config_change();
      "saturation":   run_saturation();
      "reset_core":   run_reset_core();
      "reset_cell":   run_reset_cell();
      "reset_sweep":  run_reset_sweep();
      "reset_both":   run_reset_both();
      "slow_decoder": run_slow_decoder();
      "sweep":        run_sweep();
      "erasure":      run_erasure();
      default: begin
        fail({"unknown test ", test});
        finish_run();
      end
    endcase
  end

endmodule
