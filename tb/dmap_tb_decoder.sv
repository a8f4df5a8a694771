// LDPC decoder model for one decoder link of the testbench
`timescale 1ns / 1ps

module dmap_tb_decoder #(
  parameter int LINK = 0,
  parameter int WIDTH = 12
) (
  input  logic             clock,
  input  logic             reset_n,
  input  int               epoch,
  input  int               delay,
  input  int               ready_mode,
  input  int               gap_mode,
  input  int               ext_mode,
  input  int               seed,
  input  logic             llr_valid,
  output logic             llr_ready,
  input  logic             llr_last,
  input  logic [WIDTH-1:0] llr_data,
  output logic             ext_valid,
  input  logic             ext_ready,
  output logic [WIDTH-1:0] ext_data,
  output int               received,
  output int               sent
);

  import dmap_tb_pkg::*;

  localparam int CODEWORDS = 16;

  // Codewords that are complete and owed back, as the beat count at their end and their release cycle
  int codeword_end [CODEWORDS];
  longint codeword_release [CODEWORDS];
  int head;
  int count;

  longint cycle;
  int low_count;
  int unsigned state;
  int next_sent;
  int next_received;
  logic offer;
  logic [47:0] value;

  function automatic int unsigned step(int unsigned x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int below(int n);
    state = step(state);
    return int'(state % n);
  endfunction

  // The model is reset with the core reset, so it drops partial codewords and owed beats.
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      head = 0;
      count = 0;
      cycle = 0;
      low_count = 0;
      state = (seed * 32'h9E3779B9) ^ (LINK + 1) * 32'h85EBCA6B;
      if (state == 0)
        state = 1;
      received <= 0;
      sent <= 0;
      llr_ready <= 1'b0;
      ext_valid <= 1'b0;
      ext_data <= '0;
    end else begin
      cycle++;
      next_received = received;
      next_sent = sent;

      // LLR side
      if (llr_valid && llr_ready) begin
        next_received++;
        if (llr_last) begin
          if (count == CODEWORDS) begin
            $display("BENCH FAIL: decoder %0d holds too many codewords", LINK);
          end else begin
            codeword_end[(head + count) % CODEWORDS] = next_received;
            codeword_release[(head + count) % CODEWORDS] = cycle + delay - 1;
            count++;
          end
        end
      end

      if (ready_mode == READY_ALWAYS) begin
        llr_ready <= 1'b1;
      end else if (ready_mode == READY_HELD) begin
        llr_ready <= 1'b0;
      end else if (low_count > 0) begin
        low_count--;
        llr_ready <= 1'b0;
      end else if (below(160) == 0) begin
        low_count = 8 + below(53);
        llr_ready <= 1'b0;
      end else if (below(12) == 0) begin
        low_count = below(3);
        llr_ready <= 1'b0;
      end else begin
        llr_ready <= 1'b1;
      end

      // Extrinsic side, in order, one beat a cycle
      if (ext_valid && ext_ready) begin
        next_sent++;
        if (next_sent == codeword_end[head]) begin
          head = (head + 1) % CODEWORDS;
          count--;
        end
      end

      offer = 1'b0;
      if (ext_valid && !ext_ready)
        offer = 1'b1;
      else if (count > 0 && cycle >= codeword_release[head])
        offer = !(gap_mode != 0 && below(3) == 0);

      if (offer) begin
        if (next_sent >= next_received)
          $display("BENCH FAIL: decoder %0d would return a beat it never received", LINK);
        value = ext_value(LINK, epoch, next_sent, ext_mode, seed);
        ext_valid <= 1'b1;
        ext_data <= value[WIDTH-1:0];
      end else begin
        state = step(state);
        ext_valid <= 1'b0;
        ext_data <= WIDTH'({state, state});
      end

      received <= next_received;
      sent <= next_sent;
    end
  end

endmodule
