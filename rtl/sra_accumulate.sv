module sra_accumulate #(
  parameter int TILE = 32
) (
  input  logic        clk,
  input  logic        rst_port,
  input  logic        rst_logic,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        evt_valid,
  input  logic [31:0] evt_data,
  output logic        evt_ready,
  output logic        pts_valid,
  output logic [15:0] pts_data,
  output logic        pts_first,
  output logic        pts_frame,
  input  logic        pts_ready,
  output logic        count_event,
  output logic        count_stall,
  output logic [2:0]  count_sat,
  output logic        init_done
);

  logic [3:0]        lane_full;
  logic [1:0]        buffer_free;
  logic [1:0]        buffer_open;
  logic [3:0]        ingress_valid;
  logic              ingress_buffer;
  logic [7:0]        ingress_word;
  logic [4:0]        ingress_nibble;
  logic              close_valid;
  logic              current_buffer;
  logic              frame_start;
  logic [1:0]        hold;

  logic [3:0][1:0]   lane_enable;
  logic [3:0]        lane_write;
  logic [3:0][7:0]   lane_address;
  logic [3:0][127:0] lane_write_data;
  logic [3:0][127:0] lane_read_a;
  logic [3:0][127:0] lane_read_b;

  logic [3:0]        reader_enable;
  logic              reader_write;
  logic [7:0]        reader_address;
  logic              strip_done;
  logic              read_ready;
  logic              read_frame;
  logic [3:0][127:0] reader_read_data;

  sra_ingress u_ingress (
    .clk            (clk),
    .rst_port       (rst_port),
    .rst_logic      (rst_logic),
    .enable         (enable),
    .init_done      (init_done),
    .evt_valid      (evt_valid),
    .evt_data       (evt_data),
    .evt_ready      (evt_ready),
    .lane_full      (lane_full),
    .buffer_free    (buffer_free),
    .buffer_open    (buffer_open),
    .ingress_valid  (ingress_valid),
    .ingress_buffer (ingress_buffer),
    .ingress_word   (ingress_word),
    .ingress_nibble (ingress_nibble),
    .close_valid    (close_valid),
    .current_buffer (current_buffer),
    .frame_start    (frame_start),
    .count_event    (count_event),
    .count_stall    (count_stall)
  );

  sra_scatter u_scatter (
    .clk            (clk),
    .rst_logic      (rst_logic),
    .ingress_valid  (ingress_valid),
    .ingress_buffer (ingress_buffer),
    .ingress_word   (ingress_word),
    .ingress_nibble (ingress_nibble),
    .read_a         (lane_read_a),
    .read_b         (lane_read_b),
    .mem_enable     (lane_enable),
    .mem_write      (lane_write),
    .mem_address    (lane_address),
    .mem_write_data (lane_write_data),
    .lane_full      (lane_full),
    .hold           (hold),
    .count_sat      (count_sat)
  );

  sra_strip_buffer u_strip_buffer (
    .clk              (clk),
    .rst_logic        (rst_logic),
    .current_buffer   (current_buffer),
    .frame_start      (frame_start),
    .close_valid      (close_valid),
    .close_buffer     (ingress_buffer),
    .hold             (hold),
    .buffer_free      (buffer_free),
    .buffer_open      (buffer_open),
    .init_done        (init_done),
    .lane_enable      (lane_enable),
    .lane_write       (lane_write),
    .lane_address     (lane_address),
    .lane_write_data  (lane_write_data),
    .lane_read_a      (lane_read_a),
    .lane_read_b      (lane_read_b),
    .reader_enable    (reader_enable),
    .reader_write     (reader_write),
    .reader_address   (reader_address),
    .strip_done       (strip_done),
    .read_ready       (read_ready),
    .read_frame       (read_frame),
    .reader_read_data (reader_read_data)
  );

  sra_row_reader #(
    .TILE (TILE)
  ) u_row_reader (
    .clk         (clk),
    .rst_logic   (rst_logic),
    .scan_en     (scan_en),
    .read_ready  (read_ready),
    .read_frame  (read_frame),
    .read_data   (reader_read_data),
    .mem_enable  (reader_enable),
    .mem_write   (reader_write),
    .mem_address (reader_address),
    .strip_done  (strip_done),
    .pts_valid   (pts_valid),
    .pts_data    (pts_data),
    .pts_first   (pts_first),
    .pts_frame   (pts_frame),
    .pts_ready   (pts_ready)
  );

endmodule
