`timescale 1ps / 1ps

module reset_x_tb;

  localparam int CORE_RESET_CYCLES = 20;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int HANG_CYCLES = 400;
  localparam int STRIP_CYCLES = 2000;

  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fabric_n = 1'b0;
  logic        evt_valid = 1'b0;
  logic [31:0] evt_data = '0;
  logic        pix_ready = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic        ahb_hwrite = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic [31:0] ahb_hwdata = '0;
  wire         evt_ready;
  wire         pix_valid;
  wire  [63:0] pix_data;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire  [15:0] scan_out;

  // functional clocks, 909 ps and 2.5 ns
  always begin
    #455 clk_core = 1'b1;
    #454 clk_core = 1'b0;
  end
  always #1250 clk_fabric = !clk_fabric;

  verden_sra dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .evt_valid    (evt_valid),
    .evt_data     (evt_data),
    .evt_ready    (evt_ready),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_ready    (pix_ready),
    .ahb_hsel     (ahb_hsel),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hready   (ahb_hreadyout),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hsize    (3'b010),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // edges that sampled each reset low
  int core_cycle = 0;
  int fabric_cycle = 0;
  int core_low_edges = 0;
  int fabric_low_edges = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    core_low_edges = rst_core_n ? 0 : core_low_edges + 1;
  end

  always @(posedge clk_fabric) begin
    fabric_cycle++;
    fabric_low_edges = rst_fabric_n ? 0 : fabric_low_edges + 1;
  end

  // checks, per phase
  string phase;
  int failed_phases = 0;
  int errors = 0;
  int errors_before;
  bit core_on = 0;
  bit fabric_on = 0;
  int core_first, core_last, core_samples, core_errors;
  int fabric_first, fabric_last, fabric_samples, fabric_errors;
  int pix_x_idle, pix_x_valid, hrdata_x;

  task automatic check(input string name, input logic value, input logic in_reset, input logic reset_value,
                       input string clock, input int cycle, inout int count);
    string note;
    if ($isunknown(value) || (in_reset && value !== reset_value)) begin
      count++;
      note = "";
      if (in_reset)
        note = $sformatf(" in reset, reset value %b", reset_value);
      if (++errors <= 20)
        $display("FAIL %s is %b at %s cycle %0d%s", name, value, clock, cycle, note);
    end
  endtask

  // evt_ready and pix_valid are 0 from E3, the third clk_core edge that sampled rst_core_n low
  always @(negedge clk_core) begin
    if (!core_on && core_low_edges >= 3) begin
      core_on = 1;
      $display("core cycle %0d: E3, evt_ready and pix_valid checked from here on", core_cycle);
    end
    if (core_on) begin
      if (core_samples++ == 0)
        core_first = core_cycle;
      core_last = core_cycle;
      check("evt_ready", evt_ready, core_low_edges >= 3, 1'b0, "core", core_cycle, core_errors);
      check("pix_valid", pix_valid, core_low_edges >= 3, 1'b0, "core", core_cycle, core_errors);
      if ($isunknown(pix_data)) begin
        if (pix_valid === 1'b1)
          pix_x_valid++;
        else
          pix_x_idle++;
      end
    end
  end

  // HREADYOUT is 1 and HRESP 0 from the first clk_fabric edge that sampled rst_fabric_n low
  always @(negedge clk_fabric) begin
    if (!fabric_on && fabric_low_edges >= 1) begin
      fabric_on = 1;
      $display("fabric cycle %0d: first edge in reset, ahb_hreadyout and ahb_hresp checked from here on",
               fabric_cycle);
    end
    if (fabric_on) begin
      if (fabric_samples++ == 0)
        fabric_first = fabric_cycle;
      fabric_last = fabric_cycle;
      check("ahb_hreadyout", ahb_hreadyout, fabric_low_edges >= 1, 1'b1, "fabric", fabric_cycle, fabric_errors);
      check("ahb_hresp", ahb_hresp, fabric_low_edges >= 1, 1'b0, "fabric", fabric_cycle, fabric_errors);
      if ($isunknown(ahb_hrdata))
        hrdata_x++;
    end
  end

  task automatic start_phase(input string name);
    phase = name;
    errors_before = errors;
    core_samples = 0;
    core_errors = 0;
    fabric_samples = 0;
    fabric_errors = 0;
    pix_x_idle = 0;
    pix_x_valid = 0;
    hrdata_x = 0;
    $display("-- %s", name);
  endtask

  function automatic string verdict(input int samples, input int bad);
    return samples > 0 && bad == 0 ? "ok  " : "FAIL";
  endfunction

  task automatic end_phase;
    int other;
    other = errors - errors_before - core_errors - fabric_errors;
    if (errors > errors_before || core_samples == 0 || fabric_samples == 0)
      failed_phases++;
    $display("%s %s: evt_ready, pix_valid at core cycles %0d to %0d (%0d samples, %0d bad values)",
             verdict(core_samples, core_errors), phase, core_first, core_last, core_samples, core_errors);
    $display("%s %s: ahb_hreadyout, ahb_hresp at fabric cycles %0d to %0d (%0d samples, %0d bad values)",
             verdict(fabric_samples, fabric_errors), phase, fabric_first, fabric_last, fabric_samples, fabric_errors);
    if (other > 0)
      $display("FAIL %s: %0d AHB transfers hung", phase, other);
    $display("     %s: data X, not checked: pix_data in %0d samples with pix_valid low, %0d with it high, ahb_hrdata in %0d",
             phase, pix_x_idle, pix_x_valid, hrdata_x);
  endtask

  // AHB-Lite master, one single transfer with HREADY taken from HREADYOUT
  task automatic wait_ready(output bit hung);
    int cycles;
    cycles = 0;
    do begin
      @(posedge clk_fabric);
      cycles++;
    end while (ahb_hreadyout !== 1'b1 && cycles < HANG_CYCLES);
    hung = ahb_hreadyout !== 1'b1;
  endtask

  task automatic ahb(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic error);
    bit hung;
    @(negedge clk_fabric);
    {ahb_hsel, ahb_htrans, ahb_hwrite, ahb_haddr} = {1'b1, 2'b10, write, address};
    wait_ready(hung);
    @(negedge clk_fabric);
    {ahb_hsel, ahb_htrans, ahb_hwrite, ahb_hwdata} = {1'b0, 2'b00, 1'b0, wdata};
    if (!hung)
      wait_ready(hung);
    if (hung) begin
      errors++;
      $display("FAIL AHB %s of 0x%03h hangs at fabric cycle %0d", write ? "write" : "read", address, fabric_cycle);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic wait_core_up;
    logic [31:0] value;
    logic error;
    int polls;
    polls = 0;
    do begin
      ahb(1'b0, 12'h008, 32'd0, value, error);
      polls++;
    end while (value[0] !== 1'b1 && polls < 100);
    $display("fabric cycle %0d: STATUS reads %h after %0d polls", fabric_cycle, value, polls);
  endtask

  // APPLY, after which evt_ready rises once the strip buffer is clear
  task automatic start_core;
    logic [31:0] value;
    logic error;
    ahb(1'b1, 12'h00c, 32'd1, value, error);
    $display("fabric cycle %0d: APPLY write, HRESP %b", fabric_cycle, error);
    for (int i = 0; i < HANG_CYCLES && evt_ready !== 1'b1; i++)
      @(posedge clk_core);
    $display("core cycle %0d: evt_ready is %b", core_cycle, evt_ready);
  endtask

  // random events on any row and column, and a strip end marker when asked
  bit events_on = 0;
  bit marker = 0;
  always @(negedge clk_core) begin
    evt_valid = events_on && $urandom_range(0, 3) != 0;
    evt_data = {17'd0, 6'($urandom), 9'($urandom)};
    if (marker && evt_ready === 1'b1) begin
      evt_valid = 1'b1;
      evt_data = 32'h0001_0000;
      marker = 0;
    end
  end

  // output stalls at random, or holds the next beat once asked to
  bit hold = 0;
  bit held = 0;
  always @(negedge clk_core) begin
    held = held || hold && pix_valid === 1'b1;
    pix_ready = !held && $urandom_range(0, 3) != 0;
  end

  // close the strip being filled, then wait for its first pixel beat
  task automatic close_strip;
    marker = 1;
    for (int i = 0; i < STRIP_CYCLES && pix_valid !== 1'b1; i++)
      @(posedge clk_core);
    $display("core cycle %0d: strip closed, pix_valid is %b", core_cycle, pix_valid);
  endtask

  logic [31:0] value;
  logic error;
  int taps_refused;
  int tap_count;

  initial begin
    // both resets from power-up, then taps, APPLY and one strip
    start_phase("power-up, both resets");
    repeat (2 * FABRIC_RESET_CYCLES) @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    $display("fabric cycle %0d: rst_fabric_n released", fabric_cycle);
    wait (core_low_edges >= CORE_RESET_CYCLES);
    #333 rst_core_n = 1'b1;
    $display("core cycle %0d: rst_core_n released", core_cycle);
    wait_core_up();
    // the tap count is the TILE field of GEOMETRY
    ahb(1'b0, 12'h004, 32'd0, value, error);
    tap_count = value[27:20];
    taps_refused = 0;
    for (int i = 0; i < tap_count; i++) begin
      ahb(1'b1, 12'h100 + 12'(4 * i), 32'(i * 37 - 1024), value, error);
      taps_refused += error !== 1'b0;
    end
    $display("fabric cycle %0d: %0d taps written, %0d refused", fabric_cycle, tap_count, taps_refused);
    if (tap_count == 0 || taps_refused != 0) begin
      errors++;
      $display("FAIL tap table: %0d taps from GEOMETRY, %0d writes refused", tap_count, taps_refused);
    end
    start_core();
    events_on = 1;
    repeat (100) @(posedge clk_core);
    close_strip();
    repeat (100) @(posedge clk_core);
    end_phase();

    // core reset while the fabric side runs and pix_valid waits on pix_ready, with a core register access in it
    start_phase("core reset alone");
    hold = 1;
    wait (held);
    @(posedge clk_core);
    #123 rst_core_n = 1'b0;
    $display("core cycle %0d: rst_core_n low with pix_valid %b and pix_ready %b", core_cycle, pix_valid, pix_ready);
    repeat (10) @(posedge clk_core);
    ahb(1'b0, 12'h00c, 32'd0, value, error);
    $display("fabric cycle %0d: APPLY read in core reset, HRESP %b", fabric_cycle, error);
    wait (core_low_edges >= CORE_RESET_CYCLES);
    #333 rst_core_n = 1'b1;
    {hold, held} = 2'b00;
    $display("core cycle %0d: rst_core_n released", core_cycle);
    wait_core_up();
    start_core();
    repeat (100) @(posedge clk_core);
    close_strip();
    end_phase();

    // fabric reset in the wait states of a core register read, while events and pixels flow
    start_phase("fabric reset alone");
    fork
      ahb(1'b0, 12'h020, 32'd0, value, error);
      begin
        repeat (3) @(negedge clk_fabric);
        rst_fabric_n = 1'b0;
        $display("fabric cycle %0d: rst_fabric_n low during an EVENT_COUNT read, ahb_hreadyout %b", fabric_cycle,
                 ahb_hreadyout);
        repeat (FABRIC_RESET_CYCLES) @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
        $display("fabric cycle %0d: rst_fabric_n released", fabric_cycle);
      end
    join
    ahb(1'b0, 12'h020, 32'd0, value, error);
    $display("fabric cycle %0d: EVENT_COUNT reads %h after the reset, HRESP %b", fabric_cycle, value, error);
    repeat (100) @(posedge clk_core);
    end_phase();

    $display("%0d passed, %0d failed", 3 - failed_phases, failed_phases);
    if (failed_phases != 0 || errors != 0)
      $fatal(1, "X or wrong value on a control output");
    $finish;
  end

endmodule
