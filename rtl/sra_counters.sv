module sra_counters (
  input  logic        clk,
  input  logic        rst_logic,
  input  logic        count_event,
  input  logic        count_stall,
  input  logic [2:0]  count_sat,
  input  logic [2:0]  clear,
  output logic [31:0] event_count,
  output logic [31:0] stall_count,
  output logic [31:0] sat_count
);

  logic       event_pulse;
  logic       stall_pulse;
  logic [2:0] sat_pulse;

  // the pulses are registered first to keep the 32-bit adders off the accumulate unit's paths
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      event_pulse <= 1'b0;
      stall_pulse <= 1'b0;
      sat_pulse <= 3'd0;
    end else begin
      event_pulse <= count_event;
      stall_pulse <= count_stall;
      sat_pulse <= count_sat;
    end
  end

  // clear wins over increment
  always_ff @(posedge clk) begin
    if (rst_logic || clear[0])
      event_count <= 32'd0;
    else if (event_pulse)
      event_count <= event_count + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (rst_logic || clear[1])
      stall_count <= 32'd0;
    else if (stall_pulse)
      stall_count <= stall_count + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (rst_logic || clear[2])
      sat_count <= 32'd0;
    else if (sat_pulse != 3'd0)
      sat_count <= sat_count + {29'd0, sat_pulse};
  end

endmodule
