// Kit scan flip-flop with 10 ps from clock to Q
// Icarus updates a kit flop's Q in the same time step as its clock edge, so a flop
// later on the clock tree or behind a clock gate would take the new value. The delay keeps the old one there.
`timescale 1ns / 10ps

module sg13g2_sdfrbpq_2_q_delay (
  output wire Q,
  input  wire CLK,
  input  wire D,
  input  wire RESET_B,
  input  wire SCD,
  input  wire SCE
);

  wire state;

  sg13g2_sdfrbpq_2 u_cell (
    .Q       (state),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (SCD),
    .SCE     (SCE)
  );

  assign #0.01 Q = state;

endmodule
