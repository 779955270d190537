module sra_row_slice (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        ring_load,
  input  logic [55:0] load_taps,
  input  logic [55:0] ring_in,
  output logic [55:0] ring_out,
  input  logic [15:0] points,
  input  logic        accumulate_valid,
  input  logic        accumulate_first,
  output logic [23:0] accumulator
);

  logic [3:0][13:0]   ring_slot;
  logic signed [4:0]  point [4];
  logic signed [17:0] product_q [4];
  logic signed [19:0] sum_q;
  logic signed [23:0] accumulator_q;

  // tap ring, slot 4k+j
  always_ff @(posedge ring_clk) begin
    for (int j = 0; j < 4; j++) begin
      if (ring_load) begin
        ring_slot[j] <= load_taps[14*j +: 14];
      end else begin
        ring_slot[j] <= ring_in[14*j +: 14];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      ring_out[14*j +: 14] = ring_slot[j];
    end
  end

  // products
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      point[j] = {1'b0, points[4*j +: 4]};
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      product_q[j] <= 18'(point[j]) * 18'($signed(ring_slot[j]));
    end
  end

  // sum of four
  always_ff @(posedge clk) begin
    sum_q <= 20'(product_q[0]) + 20'(product_q[1]) + 20'(product_q[2]) + 20'(product_q[3]);
  end

  // accumulate
  always_ff @(posedge clk) begin
    if (accumulate_valid) begin
      if (accumulate_first) begin
        accumulator_q <= 24'(sum_q);
      end else begin
        accumulator_q <= accumulator_q + 24'(sum_q);
      end
    end
  end

  assign accumulator = accumulator_q;

endmodule
