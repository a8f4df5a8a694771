// Extrinsic link input: pin registers, clip to -7..7 and a two-entry skid buffer.
// A field of -32 is the decoder's erasure code and becomes a prior of 0.
// The head beat waits only when its write meets a read of the same memory. Reads
// are at least four cycles apart, so two entries behind the pin register are enough
// with ready falling once both are taken.
module dmap_ext_link #(
  parameter int FIELDS = 2
) (
  input  logic                  clock,
  input  logic                  reset_n,

  input  logic                  ext_valid,
  output logic                  ext_ready,
  input  logic [6*FIELDS-1:0]   ext_data,

  output logic                  head_valid,
  output logic [4*FIELDS-1:0]   head_data,
  input  logic                  head_take
);

  logic                  beat_valid;
  logic [6*FIELDS-1:0]   beat_data;
  logic [4*FIELDS-1:0]   beat_prior;
  logic [4*FIELDS-1:0]   entry [2];
  logic [1:0]            count;
  logic [1:0]            count_next;

  // pin registers, one gate from the port
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ext_valid && ext_ready;
    end
  end

  always_ff @(posedge clock) begin
    beat_data <= ext_data;
  end

  // 6-bit extrinsic to 4-bit prior, erasure first
  for (genvar n = 0; n < FIELDS; n++) begin : g_clip
    logic [5:0] value;

    assign value = beat_data[6*n +: 6];

    always_comb begin
      if (value == 6'b100000) begin
        beat_prior[4*n +: 4] = 4'sd0;
      end else if ($signed(value) > 6'sd7) begin
        beat_prior[4*n +: 4] = 4'sd7;
      end else if ($signed(value) < -6'sd7) begin
        beat_prior[4*n +: 4] = -4'sd7;
      end else begin
        beat_prior[4*n +: 4] = value[3:0];
      end
    end
  end

  // skid buffer, beats kept in arrival order
  assign head_valid = count != 2'd0 || beat_valid;
  assign head_data = count != 2'd0 ? entry[0] : beat_prior;
  assign count_next = count + 2'(beat_valid) - 2'(head_take);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
      ext_ready <= 1'b0;
    end else begin
      count <= count_next;
      ext_ready <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clock) begin
    if (head_take && count == 2'd2) begin
      entry[0] <= entry[1];
    end else if (beat_valid && count == 2'(head_take)) begin
      entry[0] <= beat_prior;
    end
    if (beat_valid && count == 2'd1 + 2'(head_take)) begin
      entry[1] <= beat_prior;
    end
  end

endmodule
