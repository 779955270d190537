module sra_output #(
  parameter int TILE = 32
) (
  input  logic              clk,
  input  logic              rst_port,
  input  logic              rst_logic,
  input  logic              scan_en,
  input  logic              column_valid,
  input  logic [TILE*4-1:0] column_pixels,
  output logic              column_taken,
  output logic              pix_valid,
  output logic [63:0]       pix_data,
  input  logic              pix_ready
);

  localparam int BEATS = TILE / 16;
  localparam int BEAT_BITS = $clog2(TILE / 16);

  // two column entries
  logic [TILE*4-1:0] entry [2];
  logic              entry_full_q [2];
  logic              write_select_q;
  logic              read_select_q;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic              entry_clk;
    logic [TILE*4-1:0] pixels_q;

    sra_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (column_valid & (write_select_q == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      pixels_q <= column_pixels;
    end

    assign entry[e] = pixels_q;
  end

  // beat select
  logic [BEAT_BITS-1:0] beat_q;
  logic                 beat_valid;
  logic [63:0]          beat_data;
  logic                 skid_valid_q;
  logic [63:0]          skid_data_q;
  logic                 beat_taken;

  assign beat_valid = entry_full_q[read_select_q];
  assign beat_data = entry[read_select_q][64*beat_q +: 64];
  assign beat_taken = beat_valid & !skid_valid_q;
  assign column_taken = beat_taken & (beat_q == BEAT_BITS'(BEATS - 1));

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      for (int e = 0; e < 2; e++) begin
        entry_full_q[e] <= 1'b0;
      end
      write_select_q <= 1'b0;
      read_select_q <= 1'b0;
      beat_q <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (column_valid && write_select_q == 1'(e)) begin
          entry_full_q[e] <= 1'b1;
        end else if (column_taken && read_select_q == 1'(e)) begin
          entry_full_q[e] <= 1'b0;
        end
      end
      if (column_valid) begin
        write_select_q <= !write_select_q;
      end
      if (column_taken) begin
        read_select_q <= !read_select_q;
      end
      if (beat_taken) begin
        beat_q <= beat_q + 1'b1;
      end
    end
  end

  // output register behind a skid buffer
  logic output_open;

  assign output_open = !pix_valid | pix_ready;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      pix_valid <= 1'b0;
    end else if (output_open) begin
      pix_valid <= skid_valid_q | beat_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      skid_valid_q <= 1'b0;
    end else if (output_open) begin
      skid_valid_q <= 1'b0;
    end else if (beat_taken) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_open) begin
      if (skid_valid_q) begin
        pix_data <= skid_data_q;
      end else begin
        pix_data <= beat_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!output_open && beat_taken) begin
      skid_data_q <= beat_data;
    end
  end

endmodule
