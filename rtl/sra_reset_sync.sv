module sra_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_port,
  output logic rst_logic
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  // assertion is synchronized as well, so the port registers only change on a clock edge
  always_ff @(posedge clk) begin
    first_stage <= !rst_n;
    second_stage <= first_stage;
    third_stage <= second_stage;
  end

  // in scan mode the pin drives both resets, because these flops are not on a chain
  assign rst_port = scan_mode ? !rst_n : second_stage;
  assign rst_logic = scan_mode ? !rst_n : third_stage;

endmodule
