// Cell input FIFO from cell_clk to core_clk, 16 entries with Gray-coded pointers.
// Only the cell reset empties it: each side clears its pointer synchronously on
// its own clock, so neither pointer ever changes between edges of its clock.
// Either reset stops it: cell_ready is low while the cell side sees a reset, and
// nothing leaves while the core side sees one. Beats that the cell side takes
// before it sees a core reset therefore stay queued and leave after the release.
// cell_ready alone also has an asynchronous clear from the cell reset, so that no
// beat is taken while the cell side is in reset.
module dmap_cell_fifo (
  input  logic        cell_clock,
  input  logic        cell_reset_n,
  input  logic        cell_clear,
  input  logic        cell_stop,
  input  logic        cell_valid,
  output logic        cell_ready,
  input  logic        cell_cfg,
  input  logic [27:0] cell_data,

  input  logic        core_clock,
  input  logic        core_clear,
  input  logic        core_stop,
  output logic        head_valid,
  output logic [28:0] head_data,
  input  logic        pop
);

  logic [28:0] entry [16];

  logic [4:0]  write_count;
  logic [4:0]  write_count_next;
  logic [4:0]  write_gray;
  logic [4:0]  write_gray_next;
  logic [4:0]  read_gray_synced;
  logic        accept;
  logic        full_next;

  logic [4:0]  read_count;
  logic [4:0]  read_count_next;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_synced;

  // write side
  assign accept = cell_valid && cell_ready;
  assign write_count_next = write_count + 5'(accept);
  assign write_gray_next = write_count_next ^ (write_count_next >> 1);
  assign full_next = write_gray_next == {~read_gray_synced[4:3], read_gray_synced[2:0]};

  always_ff @(posedge cell_clock) begin
    if (accept) begin
      entry[write_count[3:0]] <= {cell_cfg, cell_data};
    end
  end

  always_ff @(posedge cell_clock) begin
    if (cell_clear) begin
      write_count <= '0;
      write_gray <= '0;
    end else begin
      write_count <= write_count_next;
      write_gray <= write_gray_next;
    end
  end

  always_ff @(posedge cell_clock or negedge cell_reset_n) begin
    if (!cell_reset_n) begin
      cell_ready <= 1'b0;
    end else begin
      cell_ready <= !cell_stop && !full_next;
    end
  end

  dmap_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clock    (cell_clock),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  // read side
  assign head_valid = !core_stop && read_gray != write_gray_synced;
  assign head_data = entry[read_count[3:0]];
  assign read_count_next = read_count + 5'(pop);

  always_ff @(posedge core_clock) begin
    if (core_clear) begin
      read_count <= '0;
      read_gray <= '0;
    end else begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

  dmap_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clock    (core_clock),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

endmodule
