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

  logic [13:0]        ring_slot [4];
  logic [13:0]        tap;
  logic [29:0]        partial [15];
  logic [29:0]        level1 [10];
  logic [29:0]        level2 [7];
  logic [29:0]        level3 [5];
  logic [29:0]        level4 [4];
  logic [29:0]        level5 [3];
  logic [29:0]        partial_sum_q;
  logic [29:0]        partial_carry_q;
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
  assign tap = ring_slot[0];

  // partial products, Baugh-Wooley signed form
  // the sign terms are inverted and corrected by the constant row, 2^29 + 2^15 + 2^13 modulo 2^30
  always_comb begin
    for (int j = 0; j < 13; j++) begin
      partial[j] = 30'({~(value[15] & tap[j]), value[14:0] & {15{tap[j]}}}) << j;
    end
    partial[13] = 30'({value[15] & tap[13], ~(value[14:0] & {15{tap[13]}})}) << 13;
    partial[14] = 30'h2000a000;
  end

  function automatic logic [29:0] save_sum(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [29:0] save_carry(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // carry-save reduction, fifteen rows to two
  always_comb begin
    for (int g = 0; g < 5; g++) begin
      level1[2*g] = save_sum(partial[3*g], partial[3*g+1], partial[3*g+2]);
      level1[2*g+1] = save_carry(partial[3*g], partial[3*g+1], partial[3*g+2]);
    end

    for (int g = 0; g < 3; g++) begin
      level2[2*g] = save_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g+1] = save_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[6] = level1[9];

    for (int g = 0; g < 2; g++) begin
      level3[2*g] = save_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g+1] = save_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[4] = level2[6];

    level4[0] = save_sum(level3[0], level3[1], level3[2]);
    level4[1] = save_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level4[3] = level3[4];

    level5[0] = save_sum(level4[0], level4[1], level4[2]);
    level5[1] = save_carry(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
  end

  always_ff @(posedge clk) begin
    partial_sum_q <= save_sum(level5[0], level5[1], level5[2]);
    partial_carry_q <= save_carry(level5[0], level5[1], level5[2]);
  end

  // final add
  always_ff @(posedge clk) begin
    product_q <= partial_sum_q + partial_carry_q;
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
