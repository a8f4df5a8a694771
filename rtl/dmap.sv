// Gimhae-DMAP soft demapper, top level
module dmap (
  input  logic        core_clk,
  input  logic        cell_clk,
  input  logic        core_rst_n,
  input  logic        cell_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        cell_valid,
  output logic        cell_ready,
  input  logic        cell_cfg,
  input  logic [27:0] cell_data,

  output logic        cdec_llr_valid,
  input  logic        cdec_llr_ready,
  output logic        cdec_llr_last,
  output logic [11:0] cdec_llr_data,
  input  logic        cdec_ext_valid,
  output logic        cdec_ext_ready,
  input  logic [11:0] cdec_ext_data,

  output logic        edec_llr_valid,
  input  logic        edec_llr_ready,
  output logic        edec_llr_last,
  output logic [47:0] edec_llr_data,
  input  logic        edec_ext_valid,
  output logic        edec_ext_ready,
  input  logic [47:0] edec_ext_data
);

  localparam int LANES = 16;

  // scan chains are stitched in after synthesis
  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic cell_reset_n;
  logic cell_side_cell_rst_n;
  logic cell_side_core_rst_n;
  logic core_side_cell_rst_n;
  logic core_side_core_rst_n;
  logic cell_group_clear;
  logic core_group_clear;
  logic cell_fifo_clear;
  logic core_fifo_clear;

  dmap_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  dmap_reset_sync u_cell_reset_sync (
    .clock       (cell_clk),
    .reset_in_n  (cell_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (cell_reset_n)
  );

  // Each side of the cell input group sees both reset ports through its own
  // synchronizers, so no flop of the group is ever cleared asynchronously from
  // the other domain. Either port stops the FIFO and clears the parser and fill;
  // only the cell reset empties the FIFO, so the beats taken before the cell side
  // sees a core reset are parsed after the release.
  dmap_sync u_cell_side_cell_reset (
    .clock    (cell_clk),
    .data_in  (cell_rst_n),
    .data_out (cell_side_cell_rst_n)
  );

  dmap_sync u_cell_side_core_reset (
    .clock    (cell_clk),
    .data_in  (core_rst_n),
    .data_out (cell_side_core_rst_n)
  );

  dmap_sync u_core_side_cell_reset (
    .clock    (core_clk),
    .data_in  (cell_rst_n),
    .data_out (core_side_cell_rst_n)
  );

  dmap_sync u_core_side_core_reset (
    .clock    (core_clk),
    .data_in  (core_rst_n),
    .data_out (core_side_core_rst_n)
  );

  assign cell_group_clear = !(cell_side_cell_rst_n && cell_side_core_rst_n);
  assign core_group_clear = !(core_side_cell_rst_n && core_side_core_rst_n);
  assign cell_fifo_clear = !cell_side_cell_rst_n;
  assign core_fifo_clear = !core_side_cell_rst_n;

  // cell input
  logic         head_valid;
  logic [28:0]  head_data;
  logic         head_pop;
  logic         parsed_valid;
  logic [27:0]  parsed_data;
  logic         fill_ready;
  logic [179:0] pending;

  dmap_cell_fifo u_cell_fifo (
    .cell_clock   (cell_clk),
    .cell_reset_n (cell_reset_n),
    .cell_clear   (cell_fifo_clear),
    .cell_stop    (cell_group_clear),
    .cell_valid   (cell_valid),
    .cell_ready   (cell_ready),
    .cell_cfg     (cell_cfg),
    .cell_data    (cell_data),
    .core_clock   (core_clk),
    .core_clear   (core_fifo_clear),
    .core_stop    (core_group_clear),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .pop          (head_pop)
  );

  dmap_parser u_parser (
    .clock      (core_clk),
    .clear      (core_group_clear),
    .scan_en    (scan_en),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (head_pop),
    .cell_valid (parsed_valid),
    .cell_data  (parsed_data),
    .cell_ready (fill_ready),
    .pending    (pending)
  );

  // window fill
  logic         fill_window;
  logic [1:0]   window_full;
  logic [3:0]   fill_strobe;
  logic [10:0]  fill_address;
  logic [63:0]  fill_data;
  logic [63:0]  fill_mask;
  logic         window_done;
  logic         snapshot;
  logic         snapshot_window;

  dmap_fill u_fill (
    .clock           (core_clk),
    .clear           (core_group_clear),
    .cell_valid      (parsed_valid),
    .cell_data       (parsed_data),
    .cell_ready      (fill_ready),
    .fill_window     (fill_window),
    .window_full     (window_full),
    .write_strobe    (fill_strobe),
    .write_address   (fill_address),
    .write_data      (fill_data),
    .write_mask      (fill_mask),
    .window_done     (window_done),
    .snapshot        (snapshot),
    .snapshot_window (snapshot_window)
  );

  // configuration and level tables
  logic [3:0]   window_passes;
  logic [319:0] levels_0;
  logic [319:0] levels_1;

  dmap_level_table u_level_table (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .snapshot        (snapshot),
    .snapshot_window (snapshot_window),
    .pending         (pending),
    .window_passes   (window_passes),
    .levels_0        (levels_0),
    .levels_1        (levels_1)
  );

  // sequencer
  logic         issue_ok;
  logic         issue;
  logic [3:0]   window_read;
  logic         read_window;
  logic [12:0]  read_cell;
  logic         read_first;
  logic         read_core_last;
  logic         read_enh_last;
  logic [12:0]  core_written_cell;
  logic [1:0]   core_written_pass;
  logic [12:0]  enh_written_cell;
  logic [1:0]   enh_written_pass;

  dmap_sequencer u_sequencer (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .window_done       (window_done),
    .fill_window       (fill_window),
    .window_full       (window_full),
    .window_passes     (window_passes),
    .issue_ok          (issue_ok),
    .issue             (issue),
    .window_read       (window_read),
    .read_window       (read_window),
    .read_cell         (read_cell),
    .read_first        (read_first),
    .read_core_last    (read_core_last),
    .read_enh_last     (read_enh_last),
    .core_written_cell (core_written_cell),
    .core_written_pass (core_written_pass),
    .enh_written_cell  (enh_written_cell),
    .enh_written_pass  (enh_written_pass)
  );

  // window memories, fill writes and demap reads never meet on one window
  logic [3:0]   window_enable;
  logic [10:0]  window_address [4];
  logic [63:0]  window_data [4];

  for (genvar k = 0; k < 4; k++) begin : g_window_port
    assign window_enable[k] = fill_strobe[k] || window_read[k];
    assign window_address[k] = fill_strobe[k] ? fill_address : read_cell[11:1];
  end

  dmap_sram_2048x64 u_window_0_low (
    .clock      (core_clk),
    .enable     (window_enable[0]),
    .write      (fill_strobe[0]),
    .address    (window_address[0]),
    .write_data (fill_data),
    .write_mask (fill_mask),
    .read_data  (window_data[0])
  );

  dmap_sram_2048x64 u_window_0_high (
    .clock      (core_clk),
    .enable     (window_enable[1]),
    .write      (fill_strobe[1]),
    .address    (window_address[1]),
    .write_data (fill_data),
    .write_mask (fill_mask),
    .read_data  (window_data[1])
  );

  dmap_sram_2048x64 u_window_1_low (
    .clock      (core_clk),
    .enable     (window_enable[2]),
    .write      (fill_strobe[2]),
    .address    (window_address[2]),
    .write_data (fill_data),
    .write_mask (fill_mask),
    .read_data  (window_data[2])
  );

  dmap_sram_2048x64 u_window_1_high (
    .clock      (core_clk),
    .enable     (window_enable[3]),
    .write      (fill_strobe[3]),
    .address    (window_address[3]),
    .write_data (fill_data),
    .write_mask (fill_mask),
    .read_data  (window_data[3])
  );

  // prior write-back and prior memories
  logic         core_prior_enable;
  logic         core_prior_write;
  logic [9:0]   core_prior_address;
  logic [63:0]  core_prior_write_data;
  logic [63:0]  core_prior_write_mask;
  logic [63:0]  core_prior_data;
  logic [1:0]   enh_prior_enable;
  logic [1:0]   enh_prior_write;
  logic [21:0]  enh_prior_address;
  logic [63:0]  enh_prior_write_data;
  logic [63:0]  enh_prior_write_mask;
  logic [63:0]  enh_prior_data_low;
  logic [63:0]  enh_prior_data_high;

  dmap_writeback u_writeback (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .cdec_ext_valid    (cdec_ext_valid),
    .cdec_ext_ready    (cdec_ext_ready),
    .cdec_ext_data     (cdec_ext_data),
    .edec_ext_valid    (edec_ext_valid),
    .edec_ext_ready    (edec_ext_ready),
    .edec_ext_data     (edec_ext_data),
    .issue             (issue),
    .read_first        (read_first),
    .read_cell         (read_cell),
    .core_enable       (core_prior_enable),
    .core_write        (core_prior_write),
    .core_address      (core_prior_address),
    .core_write_data   (core_prior_write_data),
    .core_write_mask   (core_prior_write_mask),
    .enh_enable        (enh_prior_enable),
    .enh_write         (enh_prior_write),
    .enh_address       (enh_prior_address),
    .enh_write_data    (enh_prior_write_data),
    .enh_write_mask    (enh_prior_write_mask),
    .core_written_cell (core_written_cell),
    .core_written_pass (core_written_pass),
    .enh_written_cell  (enh_written_cell),
    .enh_written_pass  (enh_written_pass)
  );

  dmap_sram_2048x64 u_prior_enh_low (
    .clock      (core_clk),
    .enable     (enh_prior_enable[0]),
    .write      (enh_prior_write[0]),
    .address    (enh_prior_address[10:0]),
    .write_data (enh_prior_write_data),
    .write_mask (enh_prior_write_mask),
    .read_data  (enh_prior_data_low)
  );

  dmap_sram_2048x64 u_prior_enh_high (
    .clock      (core_clk),
    .enable     (enh_prior_enable[1]),
    .write      (enh_prior_write[1]),
    .address    (enh_prior_address[21:11]),
    .write_data (enh_prior_write_data),
    .write_mask (enh_prior_write_mask),
    .read_data  (enh_prior_data_high)
  );

  dmap_sram_1024x64 u_prior_core (
    .clock      (core_clk),
    .enable     (core_prior_enable),
    .write      (core_prior_write),
    .address    (core_prior_address),
    .write_data (core_prior_write_data),
    .write_mask (core_prior_write_mask),
    .read_data  (core_prior_data)
  );

  // read capture and field select
  logic         cell_valid_2;
  logic [9:0]   cell_i;
  logic [9:0]   cell_q;
  logic [7:0]   cell_rel;
  logic [7:0]   prior_core;
  logic [31:0]  prior_enh;
  logic         core_last;
  logic         enh_last;
  logic         cell_table;

  dmap_read_select u_read_select (
    .clock               (core_clk),
    .reset_n             (core_reset_n),
    .issue               (issue),
    .read_window         (read_window),
    .read_cell           (read_cell),
    .read_first          (read_first),
    .read_core_last      (read_core_last),
    .read_enh_last       (read_enh_last),
    .window_data_0_low   (window_data[0]),
    .window_data_0_high  (window_data[1]),
    .window_data_1_low   (window_data[2]),
    .window_data_1_high  (window_data[3]),
    .prior_enh_data_low  (enh_prior_data_low),
    .prior_enh_data_high (enh_prior_data_high),
    .prior_core_data     (core_prior_data),
    .cell_valid          (cell_valid_2),
    .cell_i              (cell_i),
    .cell_q              (cell_q),
    .cell_rel            (cell_rel),
    .prior_core          (prior_core),
    .prior_enh           (prior_enh),
    .core_last           (core_last),
    .enh_last            (enh_last),
    .cell_table          (cell_table)
  );

  // demapping datapath
  dmap_demap #(.LANES(LANES)) u_demap (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .issue          (issue),
    .issue_ok       (issue_ok),
    .cell_valid     (cell_valid_2),
    .cell_i         (cell_i),
    .cell_q         (cell_q),
    .cell_rel       (cell_rel),
    .prior_core     (prior_core),
    .prior_enh      (prior_enh),
    .core_last      (core_last),
    .enh_last       (enh_last),
    .cell_table     (cell_table),
    .levels_0       (levels_0),
    .levels_1       (levels_1),
    .cdec_llr_valid (cdec_llr_valid),
    .cdec_llr_ready (cdec_llr_ready),
    .cdec_llr_last  (cdec_llr_last),
    .cdec_llr_data  (cdec_llr_data),
    .edec_llr_valid (edec_llr_valid),
    .edec_llr_ready (edec_llr_ready),
    .edec_llr_last  (edec_llr_last),
    .edec_llr_data  (edec_llr_data)
  );

endmodule
