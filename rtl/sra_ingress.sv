module sra_ingress (
  input  logic        clk,
  input  logic        rst_port,
  input  logic        rst_logic,
  input  logic        enable,
  input  logic        init_done,
  input  logic        evt_valid,
  // bits 15 and 31:18 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] evt_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        evt_ready,
  input  logic [3:0]  lane_full,
  input  logic [1:0]  buffer_free,
  input  logic [1:0]  buffer_open,
  output logic [3:0]  ingress_valid,
  output logic        ingress_buffer,
  output logic [7:0]  ingress_word,
  output logic [4:0]  ingress_nibble,
  output logic        close_valid,
  output logic        current_buffer,
  output logic        frame_start,
  output logic        count_event,
  output logic        count_stall
);

  logic accept;
  logic marker;
  logic marker_now;
  logic owner_ready;

  assign accept = evt_valid & evt_ready;
  assign marker = evt_data[16] | evt_data[17];
  assign marker_now = accept & marker;

  // admission
  // a marker taken at this edge moves the scatter to the other buffer, so the next
  // evt_ready already has to look at that buffer.
  assign owner_ready = marker_now ? buffer_free[!current_buffer] : buffer_open[current_buffer];

  always_ff @(posedge clk) begin
    if (rst_port) begin
      evt_ready <= 1'b0;
    end else begin
      evt_ready <= init_done & enable & !rst_logic & !(|lane_full) & owner_ready;
    end
  end

  // ingress register
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      ingress_valid <= '0;
      close_valid <= 1'b0;
      current_buffer <= 1'b0;
      frame_start <= 1'b1;
      count_stall <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        ingress_valid[b] <= accept & !marker & (evt_data[10:9] == 2'(b));
      end
      close_valid <= marker_now;
      if (marker_now) begin
        current_buffer <= !current_buffer;
        frame_start <= evt_data[17];
      end
      count_stall <= evt_valid & !evt_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      ingress_buffer <= current_buffer;
      ingress_word <= {evt_data[14:11], evt_data[8:5]};
      ingress_nibble <= evt_data[4:0];
    end
  end

  assign count_event = |ingress_valid;

endmodule
