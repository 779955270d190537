module sra_tap_table #(
  parameter  int TILE = 32,
  localparam int TAP_BITS = $clog2(TILE)
) (
  input  logic                clk,
  input  logic                rst_logic,
  input  logic                scan_en,
  input  logic                tap_write,
  input  logic [TAP_BITS-1:0] tap_index,
  input  logic [13:0]         tap_value,
  input  logic                apply,
  input  logic                reload_take,
  output logic [TILE*14-1:0]  taps,
  output logic                reload_armed,
  output logic                taps_valid
);

  // master table
  for (genvar i = 0; i < TILE; i++) begin : g_word
    logic        word_enable;
    logic        word_clk;
    logic [13:0] word;

    assign word_enable = tap_write && tap_index == TAP_BITS'(i);

    sra_clock_gate u_gate (
      .clk        (clk),
      .enable     (word_enable),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    // no reset, so the table survives a core reset
    always_ff @(posedge word_clk)
      word <= tap_value;

    assign taps[14*i +: 14] = word;
  end

  // reload arm
  always_ff @(posedge clk) begin
    if (rst_logic)
      reload_armed <= 1'b0;
    else if (tap_write)
      reload_armed <= 1'b0;
    else if (apply)
      reload_armed <= 1'b1;
    else if (reload_take)
      reload_armed <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst_logic)
      taps_valid <= 1'b0;
    else if (apply)
      taps_valid <= 1'b1;
  end

endmodule
