module sra_row_pass #(
  parameter  int TILE = 32,
  localparam int ROW_BITS = $clog2(TILE)
) (
  input  logic                   clk,
  input  logic                   rst_logic,
  input  logic                   scan_en,
  input  logic                   pts_valid,
  input  logic [15:0]            pts_data,
  input  logic                   pts_first,
  input  logic                   pts_frame,
  output logic                   pts_ready,
  input  logic [TILE*14-1:0]     taps,
  input  logic                   reload_armed,
  output logic                   reload_take,
  output logic [TILE*14-1:0]     shadow_taps,
  output logic                   tile_claim,
  output logic                   tile_reload,
  input  logic                   claim_free,
  output logic                   write_enable,
  output logic [ROW_BITS-1:0]    write_row,
  output logic                   write_last,
  output logic [TILE*4-1:0]      write_data
);

  localparam int OUTPUTS = TILE / 4;
  localparam int BEATS = TILE / 4;
  localparam int BEAT_BITS = $clog2(BEATS);

  logic                 pts_ready_q;
  logic [BEAT_BITS-1:0] beat_q;
  logic [ROW_BITS-1:0]  row_q;
  logic                 accept;
  logic                 at_tile_start;
  logic                 row_end;
  logic                 tile_start;
  logic                 tile_end;
  logic                 reload;
  logic                 next_is_tile_start;

  // tile position and admission
  assign accept = pts_valid & pts_ready_q;
  assign at_tile_start = (beat_q == '0) & (row_q == '0);
  assign row_end = beat_q == BEAT_BITS'(BEATS - 1);
  assign tile_start = accept & at_tile_start;
  assign tile_end = accept & row_end & (row_q == ROW_BITS'(TILE - 1));
  assign reload = accept & pts_first & pts_frame & reload_armed;

  // reload_take is not registered, so the arm clears on the loading edge and an apply just after it is kept
  assign reload_take = reload;
  assign tile_claim = tile_start;
  assign tile_reload = reload;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      beat_q <= '0;
      row_q <= '0;
    end else if (accept) begin
      beat_q <= beat_q + 1'b1;
      if (row_end) begin
        row_q <= row_q + 1'b1;
      end
    end
  end

  // a new tile needs a free transpose macro, a started tile never waits
  assign next_is_tile_start = tile_end | (!accept & at_tile_start);

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      pts_ready_q <= 1'b0;
    end else begin
      pts_ready_q <= !next_is_tile_start | claim_free;
    end
  end

  assign pts_ready = pts_ready_q;

  // input register
  logic [15:0] points_q;
  logic        input_valid_q;
  logic        input_first_q;
  logic        input_last_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      points_q <= pts_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      input_valid_q <= 1'b0;
      input_first_q <= 1'b0;
      input_last_q <= 1'b0;
    end else begin
      input_valid_q <= accept;
      input_first_q <= beat_q == '0;
      input_last_q <= row_end;
    end
  end

  // shadow table for the column pass
  // the column pass copies the shadow when it starts the tagged tile. the next reload is at least a strip later,
  // and its tile cannot claim a macro before the column pass has drained the tile two before it
  logic shadow_clk;

  sra_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (reload),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_taps <= taps;
  end

  // tap ring
  logic ring_clk;

  sra_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (reload | input_valid_q),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  // pipeline control
  logic product_valid_q;
  logic product_first_q;
  logic product_last_q;
  logic sum_valid_q;
  logic sum_first_q;
  logic sum_last_q;
  logic accumulator_valid_q;
  logic accumulator_last_q;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      product_valid_q <= 1'b0;
      product_first_q <= 1'b0;
      product_last_q <= 1'b0;
      sum_valid_q <= 1'b0;
      sum_first_q <= 1'b0;
      sum_last_q <= 1'b0;
      accumulator_valid_q <= 1'b0;
      accumulator_last_q <= 1'b0;
    end else begin
      product_valid_q <= input_valid_q;
      product_first_q <= input_first_q;
      product_last_q <= input_last_q;
      sum_valid_q <= product_valid_q;
      sum_first_q <= product_first_q;
      sum_last_q <= product_last_q;
      accumulator_valid_q <= sum_valid_q;
      accumulator_last_q <= sum_last_q;
    end
  end

  // output slices
  logic [55:0] ring_link [OUTPUTS];
  logic [23:0] accumulator [OUTPUTS];

  for (genvar k = 0; k < OUTPUTS; k++) begin : g_slice
    logic [55:0] load_taps;

    for (genvar j = 0; j < 4; j++) begin : g_tap
      assign load_taps[14*j +: 14] = taps[14*((j - 4*k + TILE) % TILE) +: 14];
    end

    sra_row_slice u_slice (
      .clk              (clk),
      .ring_clk         (ring_clk),
      .ring_load        (reload),
      .load_taps        (load_taps),
      .ring_in          (ring_link[(k + OUTPUTS - 1) % OUTPUTS]),
      .ring_out         (ring_link[k]),
      .points           (points_q),
      .accumulate_valid (sum_valid_q),
      .accumulate_first (sum_first_q),
      .accumulator      (accumulator[k])
    );
  end

  // round half to even, drop three bits, saturate
  function automatic logic [15:0] round_row(input logic [23:0] value);
    logic        round_up;
    logic [20:0] rounded;
    round_up = value[2] & (value[3] | (value[1:0] != 2'd0));
    rounded = value[23:3] + 21'(round_up);
    if (rounded[20:15] == 6'b000000 || rounded[20:15] == 6'b111111) begin
      return rounded[15:0];
    end else if (rounded[20]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  // row result
  logic row_done;
  logic write_clk;
  logic write_enable_q;
  logic [ROW_BITS-1:0] write_row_q;

  assign row_done = accumulator_valid_q & accumulator_last_q;

  sra_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (row_done),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int k = 0; k < OUTPUTS; k++) begin
      write_data[16*k +: 16] <= round_row(accumulator[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      write_enable_q <= 1'b0;
      write_row_q <= '0;
    end else begin
      write_enable_q <= row_done;
      if (write_enable_q) begin
        write_row_q <= write_row_q + 1'b1;
      end
    end
  end

  assign write_enable = write_enable_q;
  assign write_row = write_row_q;
  assign write_last = write_enable_q & (write_row_q == ROW_BITS'(TILE - 1));

endmodule
