`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 2048;
  localparam int HEAD = 16;
  localparam int PACKET = 80;
  localparam int TAIL = 96;

  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  int length [CHAINS];
  int cycles;
  logic pattern [CHAINS][MAX_LENGTH + TAIL + 1];
  logic seen [CHAINS][MAX_LENGTH + TAIL + 1];
  int member_errors [CHAINS];
  int first_bad_member [CHAINS];

  // QN of every listed flop, in chain order, from the chain list
  wire member [CHAINS][MAX_LENGTH];
`include "members.svh"

  // shift mode, both clocks in phase at 100 MHz
  always #5 clk_core = !clk_core;
  always #5 clk_fabric = !clk_fabric;

  verden_sra dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (1'b1),
    .rst_fabric_n (1'b1),
    .evt_valid    (1'b0),
    .evt_data     (32'd0),
    .evt_ready    (),
    .pix_valid    (),
    .pix_data     (),
    .pix_ready    (1'b0),
    .ahb_hsel     (1'b0),
    .ahb_hwrite   (1'b0),
    .ahb_hready   (1'b1),
    .ahb_haddr    (12'd0),
    .ahb_htrans   (2'd0),
    .ahb_hsize    (3'd0),
    .ahb_hwdata   (32'd0),
    .ahb_hreadyout(),
    .ahb_hresp    (),
    .ahb_hrdata   (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // walking one, walking zero, a 16-bit LFSR seeded per chain, then zeros
  // The zeros after the packet keep the flops still, which makes the run several times shorter.
  task automatic make_pattern(input int chain);
    logic [15:0] lfsr;
    lfsr = 16'hace1 ^ 16'(chain * 16'h3b1d);
    for (int k = 0; k < cycles; k++) begin
      if (k < HEAD / 2)
        pattern[chain][k] = k == chain % (HEAD / 2);
      else if (k < HEAD)
        pattern[chain][k] = k != HEAD / 2 + chain % (HEAD / 2);
      else if (k < PACKET) begin
        pattern[chain][k] = lfsr[0];
        lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
      end else
        pattern[chain][k] = 1'b0;
    end
  endtask

  function automatic int errors_at(input int chain, input int delay, input logic invert);
    int errors;
    errors = 0;
    for (int k = delay; k <= cycles; k++)
      if (seen[chain][k] !== (pattern[chain][k - delay] ^ invert))
        errors++;
    return errors;
  endfunction

  initial begin
    int longest;
    int failed;

    longest = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      member_errors[c] = 0;
      first_bad_member[c] = MAX_LENGTH;
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value) || value < 1 || value > MAX_LENGTH)
        $fatal(1, "no valid length for chain %0d", c);
      length[c] = value;
      if (length[c] > longest)
        longest = length[c];
    end
    cycles = longest + TAIL;
    for (int c = 0; c < CHAINS; c++)
      make_pattern(c);

    // bit k goes in before rising edge k + 1, scan_out and the flops are read at the falling edge after it
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = pattern[c][0];
    for (int k = 1; k <= cycles; k++) begin
      @(negedge clk_core);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][k] = scan_out[c];
        if (k < cycles)
          scan_in[c] = pattern[c][k];
        // every fourth clock still places each flop within the packet
        for (int m = 0; k % 4 == 0 && m < length[c] && m < k; m++)
          if (member[c][m] !== (pattern[c][k - m - 1] ^ !m[0])) begin
            member_errors[c]++;
            if (m < first_bad_member[c])
              first_bad_member[c] = m;
          end
      end
    end

    // every stage is an SDFH with only QN, so an odd chain returns the pattern inverted and an odd flop holds it
    // inverted
    for (int c = 0; c < CHAINS; c++) begin
      logic invert;
      int errors;
      string note;
      invert = length[c] % 2;
      note = "";
      if (invert)
        note = ", inverted";
      errors = errors_at(c, length[c], invert);
      if (errors == 0 && member_errors[c] == 0) begin
        $display("ok   chain %2d  %0d flops in list order  %0d bits back after %0d clocks%s", c, length[c],
                 cycles - length[c] + 1, length[c], note);
      end else begin
        int found;
        found = 0;
        failed++;
        $display("FAIL chain %2d  %0d flops  %0d of %0d bits wrong after %0d clocks", c, length[c], errors,
                 cycles - length[c] + 1, length[c]);
        if (member_errors[c] > 0)
          $display("     chain %2d  flop %0d of the list is the first to hold a wrong value", c,
                   first_bad_member[c] + 1);
        for (int d = 1; errors > 0 && d <= cycles - TAIL / 2 && !found; d++)
          for (int i = 0; i < 2 && !found; i++)
            if (errors_at(c, d, 1'(i)) == 0) begin
              note = "";
              if (i)
                note = ", inverted";
              $display("     chain %2d  the pattern arrives after %0d clocks%s instead", c, d, note);
              found = 1;
            end
        if (errors > 0 && !found)
          $display("     chain %2d  the pattern arrives after no delay up to %0d clocks", c, cycles - TAIL / 2);
      end
    end

    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0)
      $fatal(1, "%0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
