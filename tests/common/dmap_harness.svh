// Design instance and clocks of the testbenches, with scan held off

  localparam int CELLS = 8100;
  localparam int BEATS = 9 + CELLS;
  localparam string CASE_DIRECTORY = "tests/cases/window_two_pass";

  logic        core_clk;
  logic        cell_clk;
  logic        core_rst_n;
  logic        cell_rst_n;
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
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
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

  // clocks from time zero
  initial begin
    core_clk = 1'b0;
    forever #5.68 core_clk = !core_clk;
  end

  initial begin
    cell_clk = 1'b0;
    #3.3;
    forever #9.04 cell_clk = !cell_clk;
  end
