module sra_transform #(
  parameter int TILE = 32
) (
  input  logic               clk,
  input  logic               rst_port,
  input  logic               rst_logic,
  input  logic               scan_en,
  input  logic               pts_valid,
  input  logic [15:0]        pts_data,
  input  logic               pts_first,
  input  logic               pts_frame,
  output logic               pts_ready,
  input  logic [TILE*14-1:0] taps,
  input  logic               reload_armed,
  output logic               reload_take,
  output logic               pix_valid,
  output logic [63:0]        pix_data,
  input  logic               pix_ready
);

  localparam int ROW_BITS = $clog2(TILE);

  logic [TILE*14-1:0]  shadow_taps;
  logic                tile_claim;
  logic                tile_reload;
  logic                claim_free;
  logic                write_enable;
  logic [ROW_BITS-1:0] write_row;
  logic                write_last;
  logic [TILE*4-1:0]   write_data;
  logic                drain_full;
  logic                drain_reload;
  logic                read_start;
  logic                read_valid;
  logic [ROW_BITS-1:0] read_row;
  logic                read_last;
  logic [TILE*4-1:0]   read_data;
  logic                column_valid;
  logic [TILE*4-1:0]   column_pixels;
  logic                column_taken;

  sra_row_pass #(
    .TILE (TILE)
  ) u_row_pass (
    .clk          (clk),
    .rst_logic    (rst_logic),
    .scan_en      (scan_en),
    .pts_valid    (pts_valid),
    .pts_data     (pts_data),
    .pts_first    (pts_first),
    .pts_frame    (pts_frame),
    .pts_ready    (pts_ready),
    .taps         (taps),
    .reload_armed (reload_armed),
    .reload_take  (reload_take),
    .shadow_taps  (shadow_taps),
    .tile_claim   (tile_claim),
    .tile_reload  (tile_reload),
    .claim_free   (claim_free),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_last   (write_last),
    .write_data   (write_data)
  );

  sra_transpose #(
    .TILE (TILE)
  ) u_transpose (
    .clk          (clk),
    .rst_logic    (rst_logic),
    .tile_claim   (tile_claim),
    .tile_reload  (tile_reload),
    .claim_free   (claim_free),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_last   (write_last),
    .write_data   (write_data),
    .drain_full   (drain_full),
    .drain_reload (drain_reload),
    .read_start   (read_start),
    .read_valid   (read_valid),
    .read_row     (read_row),
    .read_last    (read_last),
    .read_data    (read_data)
  );

  sra_col_pass #(
    .TILE (TILE)
  ) u_col_pass (
    .clk           (clk),
    .rst_logic     (rst_logic),
    .scan_en       (scan_en),
    .shadow_taps   (shadow_taps),
    .drain_full    (drain_full),
    .drain_reload  (drain_reload),
    .read_start    (read_start),
    .read_valid    (read_valid),
    .read_row      (read_row),
    .read_last     (read_last),
    .read_data     (read_data),
    .column_valid  (column_valid),
    .column_pixels (column_pixels),
    .column_taken  (column_taken)
  );

  sra_output #(
    .TILE (TILE)
  ) u_output (
    .clk           (clk),
    .rst_port      (rst_port),
    .rst_logic     (rst_logic),
    .scan_en       (scan_en),
    .column_valid  (column_valid),
    .column_pixels (column_pixels),
    .column_taken  (column_taken),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_ready     (pix_ready)
  );

endmodule
