module sra_col_pass #(
  parameter  int TILE = 32,
  localparam int ROW_BITS = $clog2(TILE)
) (
  input  logic                clk,
  input  logic                rst_logic,
  input  logic                scan_en,
  input  logic [TILE*14-1:0]  shadow_taps,
  input  logic                drain_full,
  input  logic                drain_reload,
  output logic                read_start,
  output logic                read_valid,
  output logic [ROW_BITS-1:0] read_row,
  output logic                read_last,
  input  logic [TILE*4-1:0]   read_data,
  output logic                column_valid,
  output logic [TILE*4-1:0]   column_pixels,
  input  logic                column_taken
);

  localparam int OUTPUTS = TILE / 4;
  localparam int COLUMN_BITS = $clog2(OUTPUTS);

  // column issue
  logic                   read_valid_q;
  logic [ROW_BITS-1:0]    read_row_q;
  logic [COLUMN_BITS-1:0] read_column_q;
  logic                   read_load_q;
  logic                   tile_open_q;
  logic [1:0]             credit_q;
  logic                   credit_available;
  logic                   column_end;
  logic                   tile_end;
  logic                   next_column;
  logic                   start_tile;
  logic                   start_column;

  assign credit_available = credit_q != 2'd0;
  assign column_end = read_valid_q & (read_row_q == ROW_BITS'(TILE - 1));
  assign tile_end = column_end & (read_column_q == COLUMN_BITS'(OUTPUTS - 1));
  assign next_column = tile_open_q & (!read_valid_q | column_end) & !tile_end & credit_available;
  assign start_tile = !tile_open_q & drain_full & credit_available;
  assign start_column = next_column | start_tile;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      read_valid_q <= 1'b0;
      read_row_q <= '0;
      read_column_q <= '0;
      read_load_q <= 1'b0;
      tile_open_q <= 1'b0;
    end else begin
      read_valid_q <= (read_valid_q & !column_end) | start_column;
      read_load_q <= start_tile & drain_reload;
      if (read_valid_q) begin
        read_row_q <= read_row_q + 1'b1;
      end
      if (column_end) begin
        read_column_q <= read_column_q + 1'b1;
      end
      tile_open_q <= start_tile | (tile_open_q & !tile_end);
    end
  end

  // one credit for each column entry of the output stage
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      credit_q <= 2'd2;
    end else begin
      credit_q <= credit_q - 2'(start_column) + 2'(column_taken);
    end
  end

  assign read_start = start_tile;
  assign read_valid = read_valid_q;
  assign read_row = read_row_q;
  assign read_last = tile_end;

  // macro read and read register
  logic                   macro_valid_q;
  logic                   macro_first_q;
  logic                   macro_last_q;
  logic                   macro_load_q;
  logic [COLUMN_BITS-1:0] macro_column_q;
  logic                   data_valid_q;
  logic                   data_first_q;
  logic                   data_last_q;
  logic                   data_load_q;
  logic [COLUMN_BITS-1:0] data_column_q;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      macro_valid_q <= 1'b0;
      macro_first_q <= 1'b0;
      macro_last_q <= 1'b0;
      macro_load_q <= 1'b0;
      macro_column_q <= '0;
      data_valid_q <= 1'b0;
      data_first_q <= 1'b0;
      data_last_q <= 1'b0;
      data_load_q <= 1'b0;
      data_column_q <= '0;
    end else begin
      macro_valid_q <= read_valid_q;
      macro_first_q <= read_row_q == '0;
      macro_last_q <= read_row_q == ROW_BITS'(TILE - 1);
      macro_load_q <= read_load_q;
      macro_column_q <= read_column_q;
      data_valid_q <= macro_valid_q;
      data_first_q <= macro_first_q;
      data_last_q <= macro_last_q;
      data_load_q <= macro_valid_q & macro_load_q;
      data_column_q <= macro_column_q;
    end
  end

  // value select
  logic [15:0] value_q;
  logic        value_valid_q;
  logic        value_first_q;
  logic        value_last_q;

  always_ff @(posedge clk) begin
    value_q <= read_data[16*data_column_q +: 16];
  end

  // product and accumulate control
  logic half_valid_q;
  logic half_first_q;
  logic half_last_q;
  logic product_valid_q;
  logic product_first_q;
  logic product_last_q;
  logic accumulator_valid_q;
  logic accumulator_last_q;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      value_valid_q <= 1'b0;
      value_first_q <= 1'b0;
      value_last_q <= 1'b0;
      half_valid_q <= 1'b0;
      half_first_q <= 1'b0;
      half_last_q <= 1'b0;
      product_valid_q <= 1'b0;
      product_first_q <= 1'b0;
      product_last_q <= 1'b0;
      accumulator_valid_q <= 1'b0;
      accumulator_last_q <= 1'b0;
    end else begin
      value_valid_q <= data_valid_q;
      value_first_q <= data_first_q;
      value_last_q <= data_last_q;
      half_valid_q <= value_valid_q;
      half_first_q <= value_first_q;
      half_last_q <= value_last_q;
      product_valid_q <= half_valid_q;
      product_first_q <= half_first_q;
      product_last_q <= half_last_q;
      accumulator_valid_q <= product_valid_q;
      accumulator_last_q <= product_last_q;
    end
  end

  // tap ring
  // it loads from the shadow as row 0 of a tagged tile enters the value register, so that row already uses the new table
  logic ring_clk;
  logic ring_load;

  assign ring_load = data_load_q;

  sra_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_load | value_valid_q),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  // output slices
  logic [13:0] ring_link [OUTPUTS];
  logic [35:0] accumulator [OUTPUTS];

  for (genvar m = 0; m < OUTPUTS; m++) begin : g_slice
    logic [55:0] load_taps;

    for (genvar i = 0; i < 4; i++) begin : g_tap
      assign load_taps[14*i +: 14] = shadow_taps[14*((TILE - 4*m - i) % TILE) +: 14];
    end

    sra_col_slice u_slice (
      .clk              (clk),
      .ring_clk         (ring_clk),
      .ring_load        (ring_load),
      .load_taps        (load_taps),
      .ring_in          (ring_link[(m + OUTPUTS - 1) % OUTPUTS]),
      .ring_out         (ring_link[m]),
      .value            (value_q),
      .accumulate_valid (product_valid_q),
      .accumulate_first (product_first_q),
      .accumulator      (accumulator[m])
    );
  end

  // round half to even, drop fifteen bits, saturate
  function automatic logic [15:0] round_column(input logic [35:0] value);
    logic        round_up;
    logic [20:0] rounded;
    round_up = value[14] & (value[15] | (value[13:0] != 14'd0));
    rounded = value[35:15] + 21'(round_up);
    if (rounded[20:15] == 6'b000000 || rounded[20:15] == 6'b111111) begin
      return rounded[15:0];
    end else if (rounded[20]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  for (genvar m = 0; m < OUTPUTS; m++) begin : g_round
    assign column_pixels[16*m +: 16] = round_column(accumulator[m]);
  end

  assign column_valid = accumulator_valid_q & accumulator_last_q;

endmodule
