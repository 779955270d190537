module sra_transpose #(
  parameter  int TILE = 32,
  localparam int ROW_BITS = $clog2(TILE)
) (
  input  logic                clk,
  input  logic                rst_logic,
  input  logic                tile_claim,
  input  logic                tile_reload,
  output logic                claim_free,
  input  logic                write_enable,
  input  logic [ROW_BITS-1:0] write_row,
  input  logic                write_last,
  input  logic [TILE*4-1:0]   write_data,
  output logic                drain_full,
  output logic                drain_reload,
  input  logic                read_start,
  input  logic                read_valid,
  input  logic [ROW_BITS-1:0] read_row,
  input  logic                read_last,
  output logic [TILE*4-1:0]   read_data
);

  typedef enum logic [1:0] {
    FREE,
    FILLING,
    FULL,
    DRAINING
  } tile_state_t;

  tile_state_t state_q [2];
  logic        reload_q [2];
  logic        claim_select_q;
  logic        write_select_q;
  logic        drain_select_q;
  logic        read_select_q;

  // ownership of the two tiles
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      for (int p = 0; p < 2; p++) begin
        state_q[p] <= FREE;
        reload_q[p] <= 1'b0;
      end
      claim_select_q <= 1'b0;
      write_select_q <= 1'b0;
      drain_select_q <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        case (state_q[p])
          FREE: begin
            if (tile_claim && claim_select_q == 1'(p)) begin
              state_q[p] <= FILLING;
              reload_q[p] <= tile_reload;
            end
          end
          FILLING: begin
            if (write_last && write_select_q == 1'(p)) begin
              state_q[p] <= FULL;
            end
          end
          FULL: begin
            if (read_start && drain_select_q == 1'(p)) begin
              state_q[p] <= DRAINING;
            end
          end
          DRAINING: begin
            if (read_last && drain_select_q == 1'(p)) begin
              state_q[p] <= FREE;
            end
          end
        endcase
      end
      if (tile_claim) begin
        claim_select_q <= !claim_select_q;
      end
      if (write_last) begin
        write_select_q <= !write_select_q;
      end
      if (read_last) begin
        drain_select_q <= !drain_select_q;
      end
    end
  end

  assign claim_free = state_q[claim_select_q] == FREE;
  assign drain_full = state_q[drain_select_q] == FULL;
  assign drain_reload = reload_q[drain_select_q];

  // macros
  logic [255:0] macro_write_data;
  logic [255:0] macro_read_data [2];

  assign macro_write_data = 256'(write_data);

  for (genvar p = 0; p < 2; p++) begin : g_tile
    logic draining;
    logic macro_write;
    logic macro_enable;
    logic [5:0] macro_address;

    assign draining = state_q[p] == DRAINING;
    assign macro_write = write_enable & (write_select_q == 1'(p));
    assign macro_enable = macro_write | (read_valid & draining);
    assign macro_address = draining ? 6'(read_row) : 6'(write_row);

    sra_sram_64x256 u_sram (
      .clk          (clk),
      .enable       (macro_enable),
      .write_enable (macro_write),
      .address      (macro_address),
      .write_data   (macro_write_data),
      .read_data    (macro_read_data[p])
    );
  end

  // read register ahead of the value select
  always_ff @(posedge clk) begin
    read_select_q <= drain_select_q;
  end

  always_ff @(posedge clk) begin
    read_data <= macro_read_data[read_select_q][TILE*4-1:0];
  end

endmodule
