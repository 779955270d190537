module sra_scatter (
  input  logic              clk,
  input  logic              rst_logic,
  input  logic [3:0]        ingress_valid,
  input  logic              ingress_buffer,
  input  logic [7:0]        ingress_word,
  input  logic [4:0]        ingress_nibble,
  input  logic [3:0][127:0] read_a,
  input  logic [3:0][127:0] read_b,
  output logic [3:0][1:0]   mem_enable,
  output logic [3:0]        mem_write,
  output logic [3:0][7:0]   mem_address,
  output logic [3:0][127:0] mem_write_data,
  output logic [3:0]        lane_full,
  output logic [1:0]        hold,
  output logic [2:0]        count_sat
);

  logic [3:0][1:0] lane_hold;
  logic [3:0]      lane_saturate;

  for (genvar b = 0; b < 4; b++) begin : g_lane
    sra_scatter_lane u_lane (
      .clk            (clk),
      .rst_logic      (rst_logic),
      .ingress_valid  (ingress_valid[b]),
      .ingress_buffer (ingress_buffer),
      .ingress_word   (ingress_word),
      .ingress_nibble (ingress_nibble),
      .read_a         (read_a[b]),
      .read_b         (read_b[b]),
      .mem_enable     (mem_enable[b]),
      .mem_write      (mem_write[b]),
      .mem_address    (mem_address[b]),
      .mem_write_data (mem_write_data[b]),
      .full           (lane_full[b]),
      .hold           (lane_hold[b]),
      .saturate       (lane_saturate[b])
    );
  end

  assign hold = lane_hold[0] | lane_hold[1] | lane_hold[2] | lane_hold[3];

  // saturations per cycle
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      count_sat <= '0;
    end else begin
      count_sat <= 3'(lane_saturate[0]) + 3'(lane_saturate[1]) + 3'(lane_saturate[2]) + 3'(lane_saturate[3]);
    end
  end

endmodule
