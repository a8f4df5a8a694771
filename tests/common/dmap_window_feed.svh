// Case window at two passes on the cell port after both resets, and its extrinsic data in order

  localparam int PASSES = 2;
  localparam int LINES = PASSES * CELLS;

  // case files
  logic [28:0] beats [BEATS];
  logic [11:0] core_ext [LINES];
  logic [47:0] enhanced_ext [LINES];

  // The last entry of each array is preset to all ones, so that a short file shows.
  function automatic bit read_case();
    beats[BEATS - 1] = '1;
    core_ext[LINES - 1] = '1;
    enhanced_ext[LINES - 1] = '1;
    $readmemh({CASE_DIRECTORY, "/beats.hex"}, beats);
    $readmemh({CASE_DIRECTORY, "/cdec_ext.hex"}, core_ext);
    $readmemh({CASE_DIRECTORY, "/edec_ext.hex"}, enhanced_ext);
    return beats[0][28:20] == 9'h1A5 && !beats[BEATS - 1][28] && core_ext[LINES - 1] != '1
           && enhanced_ext[LINES - 1] != '1;
  endfunction

  // reset, then the packet and the window
  int beat_index;
  logic feeding;

  initial begin
    core_rst_n = 1'b0;
    cell_rst_n = 1'b0;
    feeding = 1'b0;
    #200;
    core_rst_n = 1'b1;
    cell_rst_n = 1'b1;
    @(posedge cell_clk);
    feeding = 1'b1;
  end

  assign cell_valid = feeding && beat_index < BEATS;
  assign cell_cfg = beats[beat_index < BEATS ? beat_index : 0][28];
  assign cell_data = beats[beat_index < BEATS ? beat_index : 0][27:0];

  always @(posedge cell_clk) begin
    if (!feeding)
      beat_index <= 0;
    else if (cell_valid && cell_ready)
      beat_index <= beat_index + 1;
  end

  // extrinsic beats in case order, whenever the bench offers them
  int core_returned;
  int enhanced_returned;

  initial begin
    core_returned = 0;
    enhanced_returned = 0;
  end

  assign cdec_ext_data = core_ext[core_returned < LINES ? core_returned : 0];
  assign edec_ext_data = enhanced_ext[enhanced_returned < LINES ? enhanced_returned : 0];

  always @(posedge core_clk) begin
    if (cdec_ext_valid && cdec_ext_ready)
      core_returned <= core_returned + 1;
    if (edec_ext_valid && edec_ext_ready)
      enhanced_returned <= enhanced_returned + 1;
  end
