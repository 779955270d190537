module sra_core_regs #(
  parameter  int TILE = 32,
  localparam int TAP_BITS = $clog2(TILE)
) (
  input  logic               clk,
  input  logic               rst_logic,
  input  logic               scan_en,
  input  logic               access_strobe,
  input  logic               access_write,
  input  logic [6:0]         access_address,
  input  logic [13:0]        access_wdata,
  output logic [31:0]        read_value,
  output logic [TILE*14-1:0] taps,
  output logic               reload_armed,
  output logic               taps_valid,
  input  logic               reload_take,
  input  logic               count_event,
  input  logic               count_stall,
  input  logic [2:0]         count_sat
);

  localparam logic [6:0] APPLY_WORD = 7'h03;
  localparam logic [6:0] CLEAR_WORD = 7'h04;
  localparam logic [6:0] EVENT_WORD = 7'h08;
  localparam logic [6:0] STALL_WORD = 7'h09;
  localparam logic [6:0] SAT_WORD = 7'h0a;

  logic        tap_select;
  logic        write_strobe;
  logic        tap_write;
  logic        apply;
  logic [2:0]  clear;
  logic [31:0] event_count;
  logic [31:0] stall_count;
  logic [31:0] sat_count;
  logic [13:0] tap_read;
  logic [31:0] tap_signed;

  // write decode
  assign tap_select = access_address[6];
  assign write_strobe = access_strobe && access_write;
  assign tap_write = write_strobe && tap_select;
  assign apply = write_strobe && access_address == APPLY_WORD && access_wdata[0];
  assign clear = (write_strobe && access_address == CLEAR_WORD) ? access_wdata[2:0] : 3'd0;

  sra_tap_table #(
    .TILE(TILE)
  ) u_taps (
    .clk         (clk),
    .rst_logic   (rst_logic),
    .scan_en     (scan_en),
    .tap_write   (tap_write),
    .tap_index   (access_address[TAP_BITS-1:0]),
    .tap_value   (access_wdata),
    .apply       (apply),
    .reload_take (reload_take),
    .taps        (taps),
    .reload_armed(reload_armed),
    .taps_valid  (taps_valid)
  );

  sra_counters u_counters (
    .clk        (clk),
    .rst_logic  (rst_logic),
    .count_event(count_event),
    .count_stall(count_stall),
    .count_sat  (count_sat),
    .clear      (clear),
    .event_count(event_count),
    .stall_count(stall_count),
    .sat_count  (sat_count)
  );

  // read mux
  assign tap_read = taps[14*access_address[TAP_BITS-1:0] +: 14];
  assign tap_signed = {{18{tap_read[13]}}, tap_read};

  always_comb begin
    if (tap_select) begin
      read_value = tap_signed;
    end else begin
      case (access_address)
        APPLY_WORD: read_value = {30'd0, taps_valid, reload_armed};
        EVENT_WORD: read_value = event_count;
        STALL_WORD: read_value = stall_count;
        SAT_WORD: read_value = sat_count;
        default: read_value = 32'd0;
      endcase
    end
  end

endmodule
