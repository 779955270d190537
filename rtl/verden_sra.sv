module verden_sra #(
  parameter int TILE = 32
) (
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,
  input  logic        evt_valid,
  input  logic [31:0] evt_data,
  output logic        evt_ready,
  output logic        pix_valid,
  output logic [63:0] pix_data,
  input  logic        pix_ready,
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  logic               rst_port;
  logic               rst_logic;
  logic               pts_valid;
  logic [15:0]        pts_data;
  logic               pts_first;
  logic               pts_frame;
  logic               pts_ready;
  logic               count_event;
  logic               count_stall;
  logic [2:0]         count_sat;
  /* verilator lint_off UNUSEDSIGNAL */
  logic               init_done;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TILE*14-1:0] taps;
  logic               reload_armed;
  logic               reload_take;
  logic               taps_valid;
  logic               core_request;
  logic               core_write;
  logic [6:0]         core_address;
  logic               core_done;
  logic               core_error;
  logic [31:0]        core_rdata;
  logic               core_up;
  logic               access_strobe;
  logic               access_write;
  logic [6:0]         access_address;
  logic [13:0]        access_wdata;
  logic [31:0]        read_value;

  // scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // core reset
  sra_reset_sync u_reset (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .scan_mode(scan_mode),
    .rst_port (rst_port),
    .rst_logic(rst_logic)
  );

  // data path
  sra_accumulate #(
    .TILE(TILE)
  ) u_accumulate (
    .clk        (clk_core),
    .rst_port   (rst_port),
    .rst_logic  (rst_logic),
    .scan_en    (scan_en),
    .enable     (taps_valid),
    .evt_valid  (evt_valid),
    .evt_data   (evt_data),
    .evt_ready  (evt_ready),
    .pts_valid  (pts_valid),
    .pts_data   (pts_data),
    .pts_first  (pts_first),
    .pts_frame  (pts_frame),
    .pts_ready  (pts_ready),
    .count_event(count_event),
    .count_stall(count_stall),
    .count_sat  (count_sat),
    .init_done  (init_done)
  );

  sra_transform #(
    .TILE(TILE)
  ) u_transform (
    .clk         (clk_core),
    .rst_port    (rst_port),
    .rst_logic   (rst_logic),
    .scan_en     (scan_en),
    .pts_valid   (pts_valid),
    .pts_data    (pts_data),
    .pts_first   (pts_first),
    .pts_frame   (pts_frame),
    .pts_ready   (pts_ready),
    .taps        (taps),
    .reload_armed(reload_armed),
    .reload_take (reload_take),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_ready   (pix_ready)
  );

  // register path
  sra_ahb_regs #(
    .TILE(TILE)
  ) u_ahb (
    .clk          (clk_fabric),
    .rst_n        (rst_fabric_n),
    .ahb_hsel     (ahb_hsel),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hready   (ahb_hready),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hsize    (ahb_hsize),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .core_request (core_request),
    .core_write   (core_write),
    .core_address (core_address),
    .core_done    (core_done),
    .core_error   (core_error),
    .core_rdata   (core_rdata),
    .core_up      (core_up)
  );

  sra_reg_cdc u_cdc (
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .fabric_request(core_request),
    .fabric_write  (core_write),
    .fabric_address(core_address),
    .fabric_wdata  (ahb_hwdata[13:0]),
    .fabric_done   (core_done),
    .fabric_error  (core_error),
    .fabric_rdata  (core_rdata),
    .core_up       (core_up),
    .clk_core      (clk_core),
    .rst_logic     (rst_logic),
    .access_strobe (access_strobe),
    .access_write  (access_write),
    .access_address(access_address),
    .access_wdata  (access_wdata),
    .read_value    (read_value)
  );

  sra_core_regs #(
    .TILE(TILE)
  ) u_core_regs (
    .clk           (clk_core),
    .rst_logic     (rst_logic),
    .scan_en       (scan_en),
    .access_strobe (access_strobe),
    .access_write  (access_write),
    .access_address(access_address),
    .access_wdata  (access_wdata),
    .read_value    (read_value),
    .taps          (taps),
    .reload_armed  (reload_armed),
    .taps_valid    (taps_valid),
    .reload_take   (reload_take),
    .count_event   (count_event),
    .count_stall   (count_stall),
    .count_sat     (count_sat)
  );

endmodule
