// Demapping datapath: turns each cell into two core and eight enhanced extrinsic LLRs.
// The cell is held in the distribution flops for 2 x ceil(32 / LANES) lane cycles, I first and then Q,
// and each lane scores one level per lane cycle. The reducer keeps every bit's best metric at 0 and
// at 1, and the LLRs of I are formed as soon as I is complete and wait for those of Q. A cell is only
// issued when both output queues can take it, so nothing behind the issue ever stalls.
module dmap_demap #(
  parameter int LANES = 16
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         issue,
  output logic         issue_ok,
  input  logic         cell_valid,
  input  logic [9:0]   cell_i,
  input  logic [9:0]   cell_q,
  input  logic [7:0]   cell_rel,
  input  logic [7:0]   prior_core,
  input  logic [31:0]  prior_enh,
  input  logic         core_last,
  input  logic         enh_last,
  input  logic         cell_table,
  input  logic [319:0] levels_0,
  input  logic [319:0] levels_1,
  output logic         cdec_llr_valid,
  input  logic         cdec_llr_ready,
  output logic         cdec_llr_last,
  output logic [11:0]  cdec_llr_data,
  output logic         edec_llr_valid,
  input  logic         edec_llr_ready,
  output logic         edec_llr_last,
  output logic [47:0]  edec_llr_data
);

  localparam int STEPS = (32 + LANES - 1) / LANES;
  localparam int STEP_BITS = (STEPS > 2) ? 2 : 1;
  localparam int GROUPS = (LANES + 3) / 4;
  localparam int READ_TO_BEAT = 9 + 2 * STEPS;

  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(STEPS - 1);

  // lane cycle of the cell in the distribution flops
  logic lane_valid;
  logic lane_dimension;
  logic [STEP_BITS-1:0] lane_step;
  logic next_valid;
  logic next_dimension;
  logic [STEP_BITS-1:0] next_step;

  always_comb begin
    next_valid = lane_valid;
    next_dimension = lane_dimension;
    next_step = lane_step;
    if (cell_valid) begin
      next_valid = 1'b1;
      next_dimension = 1'b0;
      next_step = '0;
    end else if (lane_valid) begin
      if (lane_step == LAST_STEP) begin
        next_step = '0;
        next_dimension = !lane_dimension;
        next_valid = !lane_dimension;
      end else begin
        next_step = lane_step + 1'b1;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lane_valid <= 1'b0;
      lane_dimension <= 1'b0;
      lane_step <= '0;
    end else begin
      lane_valid <= next_valid;
      lane_dimension <= next_dimension;
      lane_step <= next_step;
    end
  end

  // lane cycles through stages 3 to 7
  logic [7:3] stage_valid;
  logic [7:3] stage_dimension;
  logic [STEP_BITS-1:0] stage_step [3:7];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_dimension <= '0;
      for (int s = 3; s <= 7; s++)
        stage_step[s] <= '0;
    end else begin
      stage_valid <= {stage_valid[6:3], lane_valid};
      stage_dimension <= {stage_dimension[6:3], lane_dimension};
      stage_step[3] <= lane_step;
      for (int s = 4; s <= 7; s++)
        stage_step[s] <= stage_step[s-1];
    end
  end

  // strobes
  logic lanes_busy;
  logic reliability_load;
  logic cell_release;
  logic i_complete;
  logic q_complete;

  assign lanes_busy = lane_valid || (|stage_valid);
  assign reliability_load = stage_valid[3] && !stage_dimension[3] && stage_step[3] == '0;
  assign cell_release = lane_valid && lane_dimension && lane_step == LAST_STEP;

  // I is complete in the running maxima while the first Q lane cycle merges, and Q after its last
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      i_complete <= 1'b0;
      q_complete <= 1'b0;
    end else begin
      i_complete <= stage_valid[6] && stage_dimension[6] && stage_step[6] == '0;
      q_complete <= stage_valid[7] && stage_dimension[7] && stage_step[7] == LAST_STEP;
    end
  end

  // distribution flops
  logic signed [9:0] sample [GROUPS];
  logic [19:0] priors [GROUPS];
  logic table_select [GROUPS];
  logic [STEP_BITS-1:0] step [GROUPS];
  logic [7:0] reliability [GROUPS];
  logic [19:0] cell_priors_i;
  logic [19:0] cell_priors_q;
  logic cell_core_last;
  logic cell_enh_last;

  dmap_distribution #(
    .GROUPS    (GROUPS),
    .STEP_BITS (STEP_BITS)
  ) distribution (
    .clock            (clock),
    .reset_n          (reset_n),
    .test_enable      (scan_en),
    .cell_valid       (cell_valid),
    .cell_i           (cell_i),
    .cell_q           (cell_q),
    .cell_rel         (cell_rel),
    .prior_core       (prior_core),
    .prior_enh        (prior_enh),
    .core_last        (core_last),
    .enh_last         (enh_last),
    .cell_table       (cell_table),
    .next_dimension   (next_dimension),
    .next_step        (next_step),
    .reliability_load (reliability_load),
    .sample           (sample),
    .priors           (priors),
    .table_select     (table_select),
    .step             (step),
    .reliability      (reliability),
    .priors_i         (cell_priors_i),
    .priors_q         (cell_priors_q),
    .core_last_held   (cell_core_last),
    .enh_last_held    (cell_enh_last)
  );

  // lanes and reducer
  logic lanes_clock;
  logic signed [28:0] metric [LANES];
  logic signed [28:0] best_zero [5];
  logic signed [28:0] best_one [5];

  dmap_clock_gate lanes_gate (
    .clock       (clock),
    .enable      (lanes_busy),
    .test_enable (scan_en),
    .gated_clock (lanes_clock)
  );

  for (genvar n = 0; n < LANES; n++) begin : lane
    dmap_lane #(
      .INDEX (n),
      .LANES (LANES)
    ) metric_lane (
      .clock        (lanes_clock),
      .sample       (sample[n/4]),
      .priors       (priors[n/4]),
      .table_select (table_select[n/4]),
      .step         (step[n/4]),
      .reliability  (reliability[n/4]),
      .levels_0     (levels_0),
      .levels_1     (levels_1),
      .metric       (metric[n])
    );
  end

  dmap_reducer #(
    .LANES (LANES)
  ) reducer (
    .clock       (lanes_clock),
    .metric      (metric),
    .metric_step (stage_step[5]),
    .merge_step  (stage_step[7]),
    .best_zero   (best_zero),
    .best_one    (best_one)
  );

  // priors and last flags after the distribution flops are released
  logic release_clock;
  logic [19:0] released_priors_i;
  logic [19:0] released_priors_q;
  logic released_core_last;
  logic released_enh_last;

  dmap_clock_gate release_gate (
    .clock       (clock),
    .enable      (cell_release),
    .test_enable (scan_en),
    .gated_clock (release_clock)
  );

  always_ff @(posedge release_clock) begin
    released_priors_i <= cell_priors_i;
    released_priors_q <= cell_priors_q;
    released_core_last <= cell_core_last;
    released_enh_last <= cell_enh_last;
  end

  // extrinsic LLRs, used by I as soon as it is complete and by Q after its last merge
  logic [29:0] llr;
  logic i_clock;
  logic [29:0] llr_i;
  logic [19:0] final_priors_q;
  logic final_core_last;
  logic final_enh_last;

  dmap_llr extrinsic (
    .best_zero (best_zero),
    .best_one  (best_one),
    .priors    (i_complete ? released_priors_i : final_priors_q),
    .llr       (llr)
  );

  dmap_clock_gate i_gate (
    .clock       (clock),
    .enable      (i_complete),
    .test_enable (scan_en),
    .gated_clock (i_clock)
  );

  always_ff @(posedge i_clock) begin
    llr_i <= llr;
    final_priors_q <= released_priors_q;
    final_core_last <= released_core_last;
    final_enh_last <= released_enh_last;
  end

  // output queues
  logic core_room;
  logic enhanced_room;
  logic core_drained;
  logic enhanced_drained;

  dmap_llr_queue #(
    .WIDTH (13)
  ) core_queue (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (scan_en),
    .reserve     (issue),
    .room        (core_room),
    .push        (q_complete),
    .push_data   ({final_core_last, llr[29:24], llr_i[29:24]}),
    .valid       (cdec_llr_valid),
    .ready       (cdec_llr_ready),
    .data        ({cdec_llr_last, cdec_llr_data}),
    .drained     (core_drained)
  );

  dmap_llr_queue #(
    .WIDTH (49)
  ) enhanced_queue (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (scan_en),
    .reserve     (issue),
    .room        (enhanced_room),
    .push        (q_complete),
    .push_data   ({final_enh_last, llr[23:0], llr_i[23:0]}),
    .valid       (edec_llr_valid),
    .ready       (edec_llr_ready),
    .data        ({edec_llr_last, edec_llr_data}),
    .drained     (enhanced_drained)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      issue_ok <= 1'b0;
    else
      issue_ok <= core_room && enhanced_room;
  end

  // The read-to-beat distance is checked as two cycles on the issue side and the rest from the cell.
  // Each span is shorter than the minimum reset of 150 ns (15 cycles at 10.00 ns), so no cell from
  // before a reset is seen.

  // cell timing expected from the issue side
  cell_follows_issue: assert property (@(posedge clock) disable iff (!reset_n)
    cell_valid == $past(issue, 2));

  for (genvar d = 1; d < 2 * STEPS; d++) begin : spacing
    cell_spacing: assert property (@(posedge clock) disable iff (!reset_n)
      !(cell_valid && $past(cell_valid, d)));
  end

  // read-to-beat distance
  llr_follows_cell: assert property (@(posedge clock) disable iff (!reset_n)
    q_complete == $past(cell_valid, READ_TO_BEAT - 3));

  core_beat_latency: assert property (@(posedge clock) disable iff (!reset_n)
    cdec_llr_valid || !($past(cell_valid, READ_TO_BEAT - 2) && $past(core_drained)));

  enhanced_beat_latency: assert property (@(posedge clock) disable iff (!reset_n)
    edec_llr_valid || !($past(cell_valid, READ_TO_BEAT - 2) && $past(enhanced_drained)));

endmodule
