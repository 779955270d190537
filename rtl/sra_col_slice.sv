module sra_col_slice (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        ring_load,
  input  logic [55:0] load_taps,
  input  logic [13:0] ring_in,
  output logic [13:0] ring_out,
  input  logic [15:0] value,
  input  logic        accumulate_valid,
  input  logic        accumulate_first,
  output logic [35:0] accumulator
);

  logic signed [13:0] ring_slot [4];
  logic signed [15:0] value_signed;
  logic signed [7:0]  tap_low;
  logic signed [6:0]  tap_high;
  logic signed [22:0] low_product_q;
  logic signed [22:0] high_product_q;
  logic signed [29:0] product_q;
  logic signed [35:0] accumulator_q;

  // tap ring, slot 4m+i
  always_ff @(posedge ring_clk) begin
    if (ring_load) begin
      for (int i = 0; i < 4; i++) begin
        ring_slot[i] <= load_taps[14*i +: 14];
      end
    end else begin
      ring_slot[0] <= ring_in;
      for (int i = 1; i < 4; i++) begin
        ring_slot[i] <= ring_slot[i-1];
      end
    end
  end

  assign ring_out = ring_slot[3];

  // multiply split on the tap, low seven bits unsigned and high seven bits signed
  assign value_signed = value;
  assign tap_low = {1'b0, ring_slot[0][6:0]};
  assign tap_high = ring_slot[0][13:7];

  always_ff @(posedge clk) begin
    low_product_q <= 23'(value_signed) * 23'(tap_low);
    high_product_q <= 23'(value_signed) * 23'(tap_high);
  end

  always_ff @(posedge clk) begin
    product_q <= {high_product_q, 7'd0} + 30'(low_product_q);
  end

  // accumulate
  always_ff @(posedge clk) begin
    if (accumulate_valid) begin
      if (accumulate_first) begin
        accumulator_q <= 36'(product_q);
      end else begin
        accumulator_q <= accumulator_q + 36'(product_q);
      end
    end
  end

  assign accumulator = accumulator_q;

endmodule
