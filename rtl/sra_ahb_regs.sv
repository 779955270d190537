module sra_ahb_regs #(
  parameter int TILE = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hsize,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        core_request,
  output logic        core_write,
  output logic [6:0]  core_address,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [31:0] core_rdata,
  input  logic        core_up
);

  localparam logic [31:0] ID_VALUE = 32'h5352_0001;
  localparam logic [31:0] GEOMETRY_VALUE = {4'd0, 8'(TILE), 12'd512, 8'd64};

  logic        transfer;
  logic [9:0]  word;
  logic        fabric_hit;
  logic        core_hit;
  logic        tap_hit;
  logic        legal;
  logic [1:0]  fabric_index;
  logic [31:0] fabric_value;

  // address phase decode
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign word = ahb_haddr[11:2];
  assign fabric_hit = word <= 10'd2;
  assign tap_hit = word >= 10'd64 && word < 10'(64 + TILE);
  assign core_hit = word == 10'd3 || word == 10'd4 || (word >= 10'd8 && word <= 10'd10) || tap_hit;
  assign legal = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00 && (fabric_hit || core_hit);

  assign fabric_index = ahb_haddr[3:2];

  always_comb begin
    case (fabric_index)
      2'd0: fabric_value = ID_VALUE;
      2'd1: fabric_value = GEOMETRY_VALUE;
      default: fabric_value = {31'd0, core_up};
    endcase
  end

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
      core_request <= 1'b0;
    end else if (core_request) begin
      if (core_done) begin
        core_request <= 1'b0;
        ahb_hresp <= core_error;
        ahb_hreadyout <= !core_error;
        if (!core_error && !core_write)
          ahb_hrdata <= core_rdata;
      end
    end else if (!ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
    end else if (transfer) begin
      if (!legal) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
      end else if (core_hit) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b0;
        core_request <= 1'b1;
      end else begin
        ahb_hresp <= 1'b0;
        if (!ahb_hwrite)
          ahb_hrdata <= fabric_value;
      end
    end else begin
      ahb_hresp <= 1'b0;
    end
  end

  // core access, held for the data phase
  always_ff @(posedge clk) begin
    if (transfer && ahb_hreadyout && core_hit) begin
      core_write <= ahb_hwrite;
      core_address <= ahb_haddr[8:2];
    end
  end

endmodule
