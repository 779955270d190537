`timescale 1ns/1ps

module verden_sra_tb;
  import sra_model_pkg::*;

  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real FABRIC_PHASE_NS = 0.377;
  localparam real CORE_SETTLE_NS = 30.0;
  localparam real WATCHDOG_NS = 1_000_000.0;
  localparam int STRIP_CYCLE_LIMIT = 8590;
  localparam int INIT_CYCLES = 256;
  localparam int READY_EARLIEST_EDGE = INIT_CYCLES + 3;
  localparam int READY_LATEST_EDGE = INIT_CYCLES + 4;
  localparam int IDLE_TAIL_CYCLES = 2500;
  localparam int PROGRESS_CYCLES = 20000;
  localparam int COUNTER_LAG_CYCLES = 16;
  localparam int SETTLED_CYCLES = 8;
  localparam real RESET_SETUP_NS = 0.02;
  localparam int HISTORY_DEPTH = 256;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  localparam int CHECK_MODEL = 0;
  localparam int CHECK_OKAY = 1;
  localparam int CHECK_ERROR = 2;
  localparam int CHECK_NONE = 3;

  localparam int STRIP_END = 0;
  localparam int FRAME_END = 1;
  localparam int BOTH_ENDS = 2;

  typedef enum int {PIX_ALWAYS, PIX_STOPPED, PIX_RANDOM, PIX_BURSTS, PIX_TILE_STOPS} pix_mode_t;
  typedef enum int {CORE_UP, CORE_DOWN, CORE_CHANGING} core_state_t;

  typedef struct {
    int          id;
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] write_data;
    int          other_wait;
    int          check;
  } ahb_command_t;

  typedef struct {
    logic        error;
    logic        aborted;
    logic [31:0] read_data;
    longint      start_cycle;
    realtime     start_time;
  } ahb_result_t;

  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fabric_n = 1'b0;
  logic        evt_valid = 1'b0;
  logic [31:0] evt_data = '0;
  wire         evt_ready;
  wire         pix_valid;
  wire  [63:0] pix_data;
  logic        pix_ready = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic        ahb_hwrite = 1'b0;
  wire         ahb_hready;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic [2:0]  ahb_hsize = HSIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  verden_sra dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data),
    .evt_ready     (evt_ready),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_ready     (pix_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // stimulus is a class so that its loops are compiled once rather than expanded at every call
  class stimulus;
    logic [31:0] words[$];
    int gaps[$];
    int burst_rows[$];
    int burst_columns[$];
    int dense_rows[4];
    int dense_columns[4];

    function void offer_beat(logic [31:0] word, int gap);
      words.push_back(word);
      gaps.push_back(gap);
    endfunction

    function void offer_event(int row, int column, int gap = 0);
      logic [31:0] word;
      word = $urandom;
      word[8:0] = 9'(column);
      word[14:9] = 6'(row);
      word[17:16] = 2'b00;
      offer_beat(word, gap);
    endfunction

    function void offer_marker(int kind, int gap = 0);
      logic [31:0] word;
      word = $urandom;
      word[16] = kind != FRAME_END;
      word[17] = kind != STRIP_END;
      offer_beat(word, gap);
    endfunction

    function int random_gap(int percent);
      return $urandom_range(0, 99) < percent ? $urandom_range(1, 3) : 0;
    endfunction

    function void offer_random_events(int count, int gap_percent);
      for (int i = 0; i < count; i++)
        offer_event($urandom_range(0, 63), $urandom_range(0, 511), random_gap(gap_percent));
    endfunction

    function void offer_repeated(int row, int column, int times, int gap_percent);
      for (int i = 0; i < times; i++)
        offer_event(row, column, random_gap(gap_percent));
    endfunction

    // words the row reader takes first
    function void offer_first_words(int count);
      for (int i = 0; i < count; i++)
        offer_event(i % 4, $urandom_range(0, TILE - 1));
    endfunction

    function int other_word_row(int row);
      return (row + 4 * $urandom_range(1, 15)) % 64;
    endfunction

    // same word at a fixed spacing
    function void offer_spacing_pattern(int spacing, int filler);
      int row;
      int block;
      int column;
      row = $urandom_range(0, 63);
      block = $urandom_range(0, 15);
      for (int i = 0; i < 5; i++) begin
        column = 32 * block + (i % 2 == 0 ? 3 : $urandom_range(0, 31));
        offer_event(row, column, filler == 0 && i > 0 ? spacing - 1 : 0);
        if (filler != 0 && i < 4)
          for (int f = 1; f < spacing; f++)
            if (filler == 1)
              offer_event(other_word_row(row), $urandom_range(0, 511));
            else
              offer_event((row + $urandom_range(1, 3)) % 64, $urandom_range(0, 511));
      end
    endfunction

    function void offer_bank_burst(int bank, int length);
      int start;
      burst_rows.delete();
      burst_columns.delete();
      start = $urandom_range(0, 15);
      for (int i = 0; i < length; i++) begin
        burst_rows.push_back(bank + 4 * ((start + i) % 16));
        burst_columns.push_back($urandom_range(0, 511));
        offer_event(burst_rows[i], burst_columns[i]);
      end
    endfunction

    // every nibble of one word in each bank is counted past 8, some past 15, at spacings of one to four cycles.
    // each event writes back the whole word, so every bit of it passes through the read and forward paths
    function void offer_dense_words();
      int target[32];
      int spacing;
      int filler;
      for (int bank = 0; bank < 4; bank++) begin
        dense_rows[bank] = bank + 4 * $urandom_range(0, 15);
        dense_columns[bank] = 32 * $urandom_range(0, 15);
        foreach (target[n])
          target[n] = $urandom_range(9, 20);
        for (int round = 0; round < 20; round++)
          for (int n = 0; n < 32; n++)
            if (target[n] > round) begin
              spacing = $urandom_range(1, 4);
              filler = $urandom_range(0, 2);
              offer_event(dense_rows[bank], dense_columns[bank] + n, filler == 0 ? spacing - 1 : 0);
              if (filler != 0)
                for (int f = 1; f < spacing; f++)
                  if (filler == 1)
                    offer_event(other_word_row(dense_rows[bank]), $urandom_range(0, 511));
                  else
                    offer_event((dense_rows[bank] + $urandom_range(1, 3)) % 64, $urandom_range(0, 511));
            end
      end
    endfunction

    // words one address bit apart from a dense word, back to back in its lane
    function void offer_near_words();
      int row;
      int column;
      for (int bank = 0; bank < 4; bank++)
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          row = dense_rows[bank];
          column = dense_columns[bank];
          if (bit_index < 4)
            column = column ^ (32 << bit_index);
          else
            row = row ^ (4 << (bit_index - 4));
          offer_event(dense_rows[bank], dense_columns[bank] + $urandom_range(0, 31));
          offer_event(row, column + $urandom_range(0, 31));
          offer_event(dense_rows[bank], dense_columns[bank] + $urandom_range(0, 31));
        end
    endfunction

    // the first event of the new strip queues behind the write-back of its address in the old buffer
    function void offer_marker_behind_word(int bank, int kind);
      int column;
      column = dense_columns[bank] + $urandom_range(0, 31);
      offer_event(other_word_row(dense_rows[bank]), $urandom_range(0, 511));
      offer_event(other_word_row(dense_rows[bank]), $urandom_range(0, 511));
      offer_event(dense_rows[bank], column);
      offer_marker(kind);
      offer_event(dense_rows[bank], column);
    endfunction

    // four events on different words of one bank at consecutive edges after an idle gap, and the marker right
    // behind them, so that the lane still holds two of them when the marker closes the buffer
    function void offer_burst_before_marker(int bank, int kind, int idle);
      int start;
      start = $urandom_range(0, 15);
      for (int i = 0; i < 4; i++)
        offer_event(bank + 4 * ((start + i) % 16), $urandom_range(0, 511), i == 0 ? idle : 0);
      offer_marker(kind);
    endfunction

    function void repeat_last_burst();
      foreach (burst_rows[i])
        offer_event(burst_rows[i], burst_columns[i]);
    endfunction

    function void offer_word_alternation();
      int row_a;
      int row_b;
      int column_a;
      int column_b;
      row_a = $urandom_range(0, 63);
      row_b = other_word_row(row_a);
      column_a = $urandom_range(0, 511);
      column_b = $urandom_range(0, 511);
      for (int i = 0; i < 5; i++)
        offer_event(i % 2 == 0 ? row_a : row_b, i % 2 == 0 ? column_a : column_b);
      offer_event(row_a, column_a);
      offer_event(row_a, column_a ^ 1);
      offer_event(row_b, column_b);
      offer_event(row_a, column_a);
    endfunction

    // isolated single counts
    function void offer_single_counts();
      offer_event(0, 4);
      offer_event(17, 2 * TILE + 9);
      offer_event(STRIP_ROWS - 1, STRIP_COLUMNS - 1);
      offer_event(33, 5 * TILE + TILE / 2 + 12);
      offer_event(33, 5 * TILE + TILE / 2 + 12);
      offer_event(8, STRIP_COLUMNS - TILE);
    endfunction

    function tap_array_t random_table(int largest);
      tap_array_t values;
      for (int i = 0; i < TAP_COUNT; i++) begin
        values[i] = $urandom_range(largest / 8, largest);
        if ($urandom_range(0, 1) == 1)
          values[i] = -values[i];
      end
      return values;
    endfunction

    // asymmetric ramp
    function tap_array_t ramp_table();
      tap_array_t values;
      for (int i = 0; i < TAP_COUNT; i++)
        values[i] = 100 * i - 3000;
      return values;
    endfunction

    // rows 0, 3, .. 12 of the tile at column left saturate output 0 of the row pass, and with it pixel (0, 0).
    // with the extreme table T[i] is 8191 for i mod 3 = 0 and -8192 for i mod 3 = 1, so the sign follows n.
    // the gaps make most increments read the macro rather than the forward register, at every count.
    function void offer_saturating_tile(int left, bit negative);
      for (int row = 0; row < 15; row += 3)
        for (int n = 0; n < 9; n += 3)
          offer_repeated(row, left + n + int'(negative), 16, 60);
    endfunction

    function tap_array_t extreme_table();
      tap_array_t values;
      for (int i = 0; i < TAP_COUNT; i++)
        values[i] = i % 3 == 0 ? 8191 : i % 3 == 1 ? -8192 : $urandom_range(0, 16383) - 8192;
      return values;
    endfunction
  endclass

  class request_list;
    ahb_command_t queue[$];
    ahb_command_t sent[int];
    int next_id;

    function int push(logic [11:0] address, logic write, logic [31:0] data, logic [2:0] size = HSIZE_WORD,
                      logic [1:0] trans = HTRANS_NONSEQ, logic select = 1'b1, int other_wait = 0,
                      int check = CHECK_MODEL);
      ahb_command_t command;
      command.id = next_id;
      command.select = select;
      command.trans = trans;
      command.write = write;
      command.address = address;
      command.size = size;
      command.write_data = data;
      command.other_wait = other_wait;
      command.check = check;
      next_id++;
      queue.push_back(command);
      sent[command.id] = command;
      return command.id;
    endfunction
  endclass

  // run options
  string test_name = "random";
  int    seed = 1;
  real   core_period_ns = 0.909;
  bit    failed = 1'b0;

  // model state
  register_model regs = new();
  strip_model    current_strip = new(1'b1);
  strip_model    waiting_strips[$];
  int            beat_index = 0;
  int            output_tile = -1;
  int            strips_closed = 0;
  int            last_started_serial = -1;
  longint        first_beat_cycle[int];
  longint        close_cycle[int];
  bit            frame_start_pending[int];
  bit            reload_pending[int];
  longint        last_frame_start_close = -1;
  longint        last_reload_close = -1;
  int unsigned   counter_slack[3] = '{0, 0, 0};
  int unsigned   counter_history[3][HISTORY_DEPTH];
  longint        counter_floor[3] = '{0, 0, 0};

  // core side
  longint        core_cycle = 0;
  int            core_low_edges = 0;
  longint        core_high_edges = 0;
  bit            core_checks_on = 1'b0;
  bit            ready_forbidden = 1'b1;
  realtime       core_reset_change = 0.0;
  realtime       core_edge_time = 0.0;
  bit            ready_kept = 1'b0;
  longint        last_accept_cycle = 0;
  longint        release_cycle = 0;
  longint        apply_done_cycle = -1;
  logic [1:0]    ports_after_edge = 2'b00;
  bit            pix_held = 1'b0;
  logic [63:0]   pix_held_data = '0;
  longint        last_ready_cycle = 0;
  longint        events_taken = 0;
  longint        last_progress_cycle = 0;

  // event source
  stimulus       traffic = new();
  bit            offer_active = 1'b0;
  int            gap_count = 0;

  // pixel sink
  pix_mode_t     pix_mode = PIX_ALWAYS;
  int            pix_ready_percent = 50;
  int            burst_left = 0;
  bit            burst_ready = 1'b1;
  int            stop_beat = BEATS_PER_TILE - 8;
  int            tile_stops = 0;
  int            stop_left = 0;
  int            stopped_tile = -1;

  // bus master
  longint        fabric_cycle = 0;
  bit            fabric_reset_request = 1'b1;
  int            fabric_low_edges = 0;
  bit            fabric_checks_on = 1'b0;
  request_list   requests = new();
  ahb_result_t   ahb_results[int];
  int            ahb_presented_id = -1;
  bit            address_active = 1'b0;
  ahb_command_t  address_command;
  longint        address_cycle = 0;
  realtime       address_time = 0.0;
  bit            data_active = 1'b0;
  ahb_command_t  data_command;
  longint        data_cycle = 0;
  realtime       data_time = 0.0;
  int            data_waits = 0;
  bit            error_first = 1'b0;
  int            other_left = 0;
  logic          bus_owner_dut = 1'b0;
  logic          bus_other_ready = 1'b1;

  assign ahb_hready = bus_owner_dut ? ahb_hreadyout : bus_other_ready;

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL: %s [test %s, %t]", message, test_name, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  // clocks
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period_ns - high_ns - 0.002);
      check_ports_before_edge();
      #0.002;
      clk_core = 1'b1;
      core_edge_time = $realtime;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(FABRIC_PHASE_NS);
    forever begin
      clk_fabric = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0);
      clk_fabric = 1'b0;
      #(FABRIC_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the test did not finish within 1 ms");
  end

  // evt_ready and pix_valid are register outputs, so they may change only at a clk_core edge
  always @(posedge clk_core) begin
    #0.001;
    ports_after_edge = {evt_ready, pix_valid};
  end

  function automatic void check_ports_before_edge();
    if (core_checks_on && {evt_ready, pix_valid} !== ports_after_edge)
      fail($sformatf("evt_ready,pix_valid changed between clk_core edges: %b just after the last edge, %b just before the next",
                     ports_after_edge, {evt_ready, pix_valid}));
  endfunction

  // a change at or just before a clk_core edge is moved past it, so that E1 and R1 are the edges the bench counts
  task automatic set_core_reset(logic level);
    while ($realtime - core_edge_time < 0.001 || $realtime - core_edge_time > core_period_ns - RESET_SETUP_NS)
      #(RESET_SETUP_NS);
    rst_core_n = level;
    core_reset_change = $realtime;
  endtask

  function automatic core_state_t core_state_since(realtime start_time);
    if (core_reset_change > start_time - CORE_SETTLE_NS)
      return CORE_CHANGING;
    return rst_core_n ? CORE_UP : CORE_DOWN;
  endfunction

  // core monitor and drivers
  always @(posedge clk_core) begin
    core_cycle++;
    follow_core_reset();
    if (evt_valid && evt_ready === 1'b1) begin
      take_event_beat(evt_data);
      last_accept_cycle = core_cycle;
    end
    if (core_checks_on) begin
      count_stall();
      check_pixel_port();
      check_ready_rules();
      check_ready_rise();
    end
    for (int c = 0; c < 3; c++)
      counter_history[c][core_cycle % HISTORY_DEPTH] = regs.counter[c];
    drive_events();
    drive_pix_ready();
  end

  function automatic void follow_core_reset();
    if (rst_core_n) begin
      core_low_edges = 0;
      core_high_edges++;
      if (core_high_edges == 1)
        release_cycle = core_cycle;
      return;
    end
    core_low_edges++;
    core_high_edges = 0;
    check_reset_start();
    if (core_checks_on && core_low_edges >= 4 && (evt_ready !== 1'b0 || pix_valid !== 1'b0))
      fail($sformatf("evt_ready=%b pix_valid=%b at clk_core edge %0d after rst_core_n fell; both must be low from the 4th",
                     evt_ready, pix_valid, core_low_edges));
    if (core_low_edges == 4) begin
      core_checks_on = 1'b1;
      cut_core_state();
    end
  endfunction

  // evt_ready and pix_valid may fall at E2 at the earliest, so the value after E1 is the one before it
  function automatic void check_reset_start();
    if (!core_checks_on)
      return;
    if (core_low_edges == 1)
      ready_kept = evt_ready === 1'b1 && !evt_valid && core_cycle - last_accept_cycle > SETTLED_CYCLES;
    if (core_low_edges == 2 && ready_kept && evt_ready !== 1'b1)
      fail("evt_ready fell at E1, one edge after rst_core_n was sampled low with no event in flight; E2 is the earliest");
  endfunction

  // everything in the core is gone once evt_ready and pix_valid are down
  function automatic void cut_core_state();
    waiting_strips.delete();
    beat_index = 0;
    pix_held = 1'b0;
    current_strip = new(1'b1);
    regs.core_reset();
    frame_start_pending.delete();
    reload_pending.delete();
    for (int c = 0; c < 3; c++) begin
      counter_slack[c] = 0;
      counter_floor[c] = core_cycle;
    end
    ready_forbidden = 1'b1;
  endfunction

  function automatic void take_event_beat(logic [31:0] word);
    offer_active = 1'b0;
    last_progress_cycle = core_cycle;
    if (word[16] || word[17]) begin
      close_strip(word[17]);
      return;
    end
    if (current_strip.add_event(int'(word[14:9]), int'(word[8:0])))
      regs.counter[SAT_COUNTER]++;
    regs.counter[EVENT_COUNTER]++;
    events_taken++;
  endfunction

  function automatic void close_strip(bit frame_end);
    strip_model strip;
    bit reloaded;
    strip = current_strip;
    strip.serial = strips_closed;
    strips_closed++;
    if (!regs.start_strip(strip.frame_start, reloaded))
      fail($sformatf("bench: strip %0d would start with an unknown tap ring", strip.serial));
    strip.transform(regs.ring);
    if (strip.frame_start) begin
      frame_start_pending[strip.serial] = 1'b1;
      last_frame_start_close = core_cycle;
    end
    if (reloaded) begin
      reload_pending[strip.serial] = 1'b1;
      last_reload_close = core_cycle;
    end
    close_cycle[strip.serial] = core_cycle;
    waiting_strips.push_back(strip);
    current_strip = new(frame_end);
    last_progress_cycle = core_cycle;
  endfunction

  // the internal reset ends at R2 or R3, so the stall sampled at R3 may or may not count
  function automatic void count_stall();
    if (!evt_valid || evt_ready !== 1'b0 || !rst_core_n || core_high_edges < 3)
      return;
    if (core_high_edges > 3)
      regs.counter[STALL_COUNTER]++;
    else
      counter_slack[STALL_COUNTER]++;
  endfunction

  function automatic void check_pixel_port();
    if (pix_held && core_low_edges <= 2 && (pix_valid !== 1'b1 || pix_data !== pix_held_data))
      fail($sformatf("pix_valid/pix_data changed while pix_ready was low: held %h, now pix_valid=%b pix_data=%h",
                     pix_held_data, pix_valid, pix_data));
    pix_held = pix_valid === 1'b1 && !pix_ready;
    pix_held_data = pix_data;
    if (pix_valid === 1'b1 && pix_ready)
      take_pixel_beat(pix_data);
  endfunction

  function automatic void take_pixel_beat(logic [63:0] data);
    strip_model strip;
    if (waiting_strips.size() == 0) begin
      fail($sformatf("pixel beat %h with no closed strip waiting for output", data));
      return;
    end
    strip = waiting_strips[0];
    if (beat_index == 0)
      strip_started(strip);
    output_tile = strip.serial * TILES + beat_index / BEATS_PER_TILE;
    if (data !== strip.beat[beat_index])
      fail($sformatf("strip %0d beat %0d (tile %0d, pixel column %0d, pixel rows %0d..%0d): expected %h got %h",
                     strip.serial, beat_index, beat_index / BEATS_PER_TILE,
                     (beat_index % BEATS_PER_TILE) / BEATS_PER_COLUMN, 4 * (beat_index % BEATS_PER_COLUMN),
                     4 * (beat_index % BEATS_PER_COLUMN) + 3, strip.beat[beat_index], data));
    beat_index++;
    last_progress_cycle = core_cycle;
    if (beat_index == BEATS_PER_STRIP) begin
      void'(waiting_strips.pop_front());
      beat_index = 0;
    end
  endfunction

  function automatic void strip_started(strip_model strip);
    first_beat_cycle[strip.serial] = core_cycle;
    last_started_serial = strip.serial;
    row_pass_took(strip.serial);
  endfunction

  // the row pass has taken the strip's first tile, and with it any reload
  function automatic void row_pass_took(int serial);
    frame_start_pending.delete(serial);
    reload_pending.delete(serial);
  endfunction

  function automatic void check_ready_rules();
    if (evt_ready !== 1'b1)
      return;
    if (ready_forbidden)
      fail("evt_ready is high after a core reset although APPLY has not been written since");
    if (rst_core_n && core_high_edges <= READY_EARLIEST_EDGE)
      fail($sformatf("evt_ready is high just after R%0d, but the clear of %0d cycles lets it rise at R%0d at the earliest",
                     core_high_edges - 1, INIT_CYCLES, READY_EARLIEST_EDGE));
    last_ready_cycle = core_cycle;
  endfunction

  // the internal reset ends at R3, or at R2 after a marginal sample, and the clear takes the next 256 edges.
  // evt_ready is loaded at the edge after the clear, so with APPLY done by then it rises at R259 or R260
  function automatic void check_ready_rise();
    if (!rst_core_n || core_high_edges != READY_LATEST_EDGE + 1 || evt_ready === 1'b1)
      return;
    if (apply_done_cycle >= release_cycle && apply_done_cycle - release_cycle < INIT_CYCLES)
      fail($sformatf("evt_ready is still low after R%0d although APPLY completed at R%0d",
                     READY_LATEST_EDGE, apply_done_cycle - release_cycle + 1));
  endfunction

  function automatic void drive_events();
    if (!offer_active && traffic.words.size() != 0) begin
      if (gap_count >= traffic.gaps[0]) begin
        evt_valid <= 1'b1;
        evt_data <= traffic.words.pop_front();
        void'(traffic.gaps.pop_front());
        offer_active = 1'b1;
        gap_count = 0;
      end else
        gap_count++;
    end
    if (!offer_active) begin
      evt_valid <= 1'b0;
      evt_data <= $urandom;
    end
  endfunction

  function automatic void drive_pix_ready();
    case (pix_mode)
      PIX_ALWAYS: pix_ready <= 1'b1;
      PIX_STOPPED: pix_ready <= 1'b0;
      PIX_RANDOM: pix_ready <= $urandom_range(0, 99) < pix_ready_percent;

      // a stop near the end of each tile, long enough for the row pass to fill both transpose tiles
      PIX_TILE_STOPS: begin
        if (stop_left > 0)
          stop_left--;
        else if (pix_valid === 1'b1 && pix_ready && beat_index % BEATS_PER_TILE == stop_beat &&
                 output_tile != stopped_tile) begin
          stopped_tile = output_tile;
          tile_stops++;
          stop_left = $urandom_range(1300, 1800);
          stop_beat = BEATS_PER_TILE - $urandom_range(5, 12);
        end
        pix_ready <= stop_left == 0;
      end

      default: begin
        if (burst_left == 0) begin
          burst_ready = !burst_ready;
          burst_left = burst_ready ? $urandom_range(1, 60) : $urandom_range(20, 700);
        end
        burst_left--;
        pix_ready <= burst_ready;
      end
    endcase
  endfunction

  // AHB-Lite master and bus multiplexor
  always @(posedge clk_fabric) begin
    fabric_cycle++;
    if (!rst_fabric_n) begin
      fabric_low_edges++;
      if (fabric_checks_on && fabric_low_edges >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("hreadyout=%b hresp=%b during the fabric reset", ahb_hreadyout, ahb_hresp));
      if (fabric_low_edges == 2)
        fabric_checks_on = 1'b1;
      abort_transfers();
    end else begin
      fabric_low_edges = 0;
      step_master();
    end
    rst_fabric_n <= !fabric_reset_request;
    present_next();
  end

  function automatic void step_master();
    logic ready;
    ready = ahb_hready;
    if (data_active) begin
      if (data_command.select)
        check_response();
      if (ready)
        finish_data_phase();
      else begin
        data_waits++;
        if (data_waits > 1000)
          fail($sformatf("AHB transfer to %03h is held in wait states for 1000 cycles", data_command.address));
        if (!data_command.select) begin
          other_left--;
          bus_other_ready <= other_left <= 0;
        end
      end
    end
    if (ready && address_active)
      start_data_phase();
    else if (ready) begin
      bus_owner_dut <= 1'b0;
      bus_other_ready <= 1'b1;
    end
  endfunction

  function automatic void start_data_phase();
    data_active = 1'b1;
    data_command = address_command;
    data_cycle = address_cycle;
    data_time = address_time;
    data_waits = 0;
    error_first = 1'b0;
    address_active = 1'b0;
    ahb_hwdata <= data_command.write ? data_command.write_data : $urandom;
    bus_owner_dut <= data_command.select;
    other_left = data_command.select ? 0 : data_command.other_wait;
    bus_other_ready <= data_command.select || data_command.other_wait == 0;
    if (data_command.select && data_command.trans[1] && data_command.write && data_command.address == APPLY_ADDRESS &&
        data_command.write_data[0] && is_legal(data_command.address, data_command.size) && rst_core_n)
      ready_forbidden = 1'b0;
  endfunction

  // two-cycle ERROR: hresp with hreadyout low, then hresp with hreadyout high
  function automatic void check_response();
    if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0) begin
      if (error_first)
        fail($sformatf("ERROR response to %03h kept hreadyout low for a second cycle", data_command.address));
      error_first = 1'b1;
    end else if (ahb_hresp === 1'b1) begin
      if (!error_first)
        fail($sformatf("ERROR response to %03h without its first cycle with hreadyout low", data_command.address));
    end else if (error_first)
      fail($sformatf("ERROR response to %03h not completed in its second cycle (hresp=%b hreadyout=%b)",
                     data_command.address, ahb_hresp, ahb_hreadyout));
    if (data_command.trans == HTRANS_IDLE && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail("an IDLE transfer must get a zero-wait OKAY response");
  endfunction

  function automatic void finish_data_phase();
    ahb_result_t result;
    bit dut_transfer;
    dut_transfer = data_command.select && data_command.trans[1];
    result.error = dut_transfer ? ahb_hresp : 1'b0;
    result.aborted = 1'b0;
    result.read_data = ahb_hrdata;
    result.start_cycle = data_cycle;
    result.start_time = data_time;
    if (dut_transfer && !is_legal(data_command.address, data_command.size) && !result.error)
      fail($sformatf("illegal access (address %03h, hsize %0d, hwrite %b) got OKAY instead of ERROR",
                     data_command.address, data_command.size, data_command.write));
    if (dut_transfer && data_command.write && !result.error && is_legal(data_command.address, data_command.size))
      model_write(data_command, data_cycle);
    if (dut_transfer)
      judge(data_command, result);
    ahb_results[data_command.id] = result;
    data_active = 1'b0;
  endfunction

  function automatic void judge(ahb_command_t command, ahb_result_t result);
    case (command.check)
      CHECK_MODEL:
        check_result(command, result);
      CHECK_OKAY:
        if (result.error || result.aborted)
          fail($sformatf("%s of %03h did not complete with OKAY", command.write ? "write" : "read", command.address));
        else
          check_result(command, result);
      CHECK_ERROR:
        if (!result.error)
          fail($sformatf("%s of %03h (hsize %0d) got OKAY, expected ERROR", command.write ? "write" : "read",
                         command.address, command.size));
      default:
        ;
    endcase
  endfunction

  function automatic void abort_transfers();
    ahb_result_t result;
    result.error = 1'b0;
    result.aborted = 1'b1;
    result.read_data = '0;
    result.start_cycle = core_cycle;
    result.start_time = $realtime;
    if (data_active) begin
      ahb_results[data_command.id] = result;
      judge(data_command, result);
    end
    if (address_active) begin
      ahb_results[address_command.id] = result;
      judge(address_command, result);
    end
    data_active = 1'b0;
    address_active = 1'b0;
    bus_owner_dut <= 1'b0;
    bus_other_ready <= 1'b1;
  endfunction

  function automatic void present_next();
    if (address_active)
      return;
    if (!fabric_reset_request && requests.queue.size() != 0) begin
      address_command = requests.queue.pop_front();
      address_active = 1'b1;
      address_cycle = core_cycle;
      address_time = $realtime;
      ahb_presented_id = address_command.id;
      ahb_hsel <= address_command.select;
      ahb_htrans <= address_command.trans;
      ahb_hwrite <= address_command.write;
      ahb_haddr <= address_command.address;
      ahb_hsize <= address_command.size;
    end else begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= HTRANS_IDLE;
      ahb_hwrite <= 1'($urandom);
      ahb_haddr <= 12'($urandom);
      ahb_hsize <= HSIZE_WORD;
    end
  endfunction

  // a write's effect lands somewhere between its address phase and its response, so it must not overlap a reload
  function automatic void model_write(ahb_command_t command, longint start_cycle);
    int unsigned window;
    if (is_tap(command.address) && (reload_pending.size() != 0 || last_reload_close >= start_cycle))
      fail($sformatf("bench: tap write to %03h overlaps the reload of a frame start", command.address));
    if (command.address == APPLY_ADDRESS && command.write_data[0] &&
        (frame_start_pending.size() != 0 || last_frame_start_close >= start_cycle))
      fail("bench: APPLY write overlaps the start of a frame");
    if (command.address == APPLY_ADDRESS && command.write_data[0] && rst_core_n)
      apply_done_cycle = core_cycle;
    if (command.address == COUNT_CLEAR_ADDRESS)
      for (int c = 0; c < 3; c++)
        if (command.write_data[c]) begin
          window = regs.counter[c] - counter_low(c, start_cycle);
          counter_slack[c] = window;
          counter_floor[c] = core_cycle;
        end
    regs.write(command.address, command.write_data);
  endfunction

  function automatic int unsigned counter_low(int c, longint start_cycle);
    longint from;
    from = start_cycle - COUNTER_LAG_CYCLES;
    if (from <= counter_floor[c] || core_cycle - from >= HISTORY_DEPTH)
      return 0;
    return counter_history[c][from % HISTORY_DEPTH];
  endfunction

  // register checks
  function automatic void check_result(ahb_command_t command, ahb_result_t result);
    string label;
    core_state_t state;
    logic [31:0] expected;
    int c;
    int unsigned low;
    int unsigned high;
    label = command.write ? "write" : "read";
    if (result.aborted) begin
      fail($sformatf("%s of %03h was cut by a fabric reset", label, command.address));
      return;
    end
    if (!is_legal(command.address, command.size))
      return;
    state = is_core(command.address) ? core_state_since(result.start_time) : CORE_UP;
    if (state == CORE_UP && result.error) begin
      fail($sformatf("%s of %03h got ERROR, expected OKAY", label, command.address));
      return;
    end
    if (state == CORE_DOWN && !result.error) begin
      fail($sformatf("%s of core register %03h got OKAY while the core is in reset", label, command.address));
      return;
    end
    if (result.error || command.write)
      return;
    c = counter_of(command.address);
    if (state == CORE_CHANGING && (c >= 0 || command.address == APPLY_ADDRESS))
      return;
    if (c >= 0) begin
      low = counter_low(c, result.start_cycle);
      high = regs.counter[c] + counter_slack[c];
      if (result.read_data < low || result.read_data > high)
        fail($sformatf("%s of counter %03h: expected %0d..%0d got %0d", label, command.address, low, high,
                       result.read_data));
      return;
    end
    if (command.address == STATUS_ADDRESS) begin
      if (core_state_since(result.start_time) != CORE_CHANGING && result.read_data !== {31'd0, rst_core_n})
        fail($sformatf("%s of STATUS: expected %h got %h", label, {31'd0, rst_core_n}, result.read_data));
      return;
    end
    expected = regs.read(command.address, rst_core_n);
    if (command.address == APPLY_ADDRESS && (reload_pending.size() != 0 || last_reload_close >= result.start_cycle)) begin
      if (result.read_data[31:1] !== expected[31:1])
        fail($sformatf("%s of APPLY: expected %h (bit 0 either) got %h", label, expected, result.read_data));
      return;
    end
    if (result.read_data !== expected)
      fail($sformatf("%s of %03h: expected %h got %h", label, command.address, expected, result.read_data));
  endfunction

  // bus requests
  task automatic ahb_wait(int id, output ahb_result_t result);
    longint deadline;
    deadline = fabric_cycle + 4000;
    while (!ahb_results.exists(id)) begin
      @(posedge clk_fabric);
      if (fabric_cycle > deadline)
        fail($sformatf("AHB transfer to %03h never completed", requests.sent[id].address));
    end
    result = ahb_results[id];
  endtask

  task automatic wait_presented(int id);
    while (ahb_presented_id < id) begin
      @(posedge clk_fabric);
      #0.1;
    end
  endtask

  task automatic transfer(logic [11:0] address, logic write, logic [31:0] data, output ahb_result_t result);
    ahb_wait(requests.push(address, write, data, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 0, CHECK_NONE), result);
  endtask

  task automatic read_check(logic [11:0] address);
    ahb_result_t result;
    ahb_wait(requests.push(address, 1'b0, $urandom), result);
  endtask

  task automatic read_okay(logic [11:0] address);
    ahb_result_t result;
    ahb_wait(requests.push(address, 1'b0, $urandom, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 0, CHECK_OKAY), result);
  endtask

  task automatic write_okay(logic [11:0] address, logic [31:0] data);
    ahb_result_t result;
    ahb_wait(requests.push(address, 1'b1, data, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 0, CHECK_OKAY), result);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    ahb_result_t result;
    ahb_wait(requests.push(address, 1'b1, data), result);
  endtask

  task automatic expect_error(logic [11:0] address, logic write, logic [2:0] size);
    ahb_result_t result;
    ahb_wait(requests.push(address, write, $urandom, size, HTRANS_NONSEQ, 1'b1, 0, CHECK_ERROR), result);
  endtask

  task automatic wait_all(int ids[$]);
    ahb_result_t result;
    foreach (ids[i])
      ahb_wait(ids[i], result);
  endtask

  task automatic wait_core_up();
    ahb_result_t result;
    for (int attempt = 0; attempt < 100; attempt++) begin
      transfer(STATUS_ADDRESS, 1'b0, 32'd0, result);
      if (result.error || result.aborted)
        fail("STATUS read did not complete with OKAY");
      if (result.read_data[0])
        return;
    end
    fail("STATUS.core_up did not rise after the core reset was released");
  endtask

  function automatic logic [11:0] tap_address(int index);
    return TAP_ADDRESS + 12'(4 * index);
  endfunction

  function automatic logic [31:0] tap_word(int value);
    return {18'($urandom), 14'(value)};
  endfunction

  // transfers complete in order, so waiting for the last tap write is enough
  task automatic load_table(tap_array_t values);
    int id;
    ahb_result_t result;
    for (int i = 0; i < TAP_COUNT; i++) begin
      id = requests.push(tap_address(i), 1'b1, tap_word(values[i]), HSIZE_WORD, i == 0 ? HTRANS_NONSEQ : HTRANS_SEQ,
                         1'b1, 0, CHECK_OKAY);
      while (requests.queue.size() > 2)
        @(posedge clk_fabric);
    end
    ahb_wait(id, result);
  endtask

  task automatic apply_taps();
    ahb_result_t result;
    ahb_wait(requests.push(APPLY_ADDRESS, 1'b1, {31'($urandom), 1'b1}, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 0, CHECK_OKAY),
             result);
  endtask

  task automatic check_counters();
    wait_events_taken();
    repeat (COUNTER_LAG_CYCLES * 2) @(posedge clk_core);
    read_check(EVENT_COUNT_ADDRESS);
    read_check(STALL_COUNT_ADDRESS);
    read_check(SAT_COUNT_ADDRESS);
  endtask

  // waits
  task automatic wait_events_taken();
    longint deadline;
    deadline = core_cycle + 400000;
    while (traffic.words.size() != 0 || offer_active) begin
      @(posedge clk_core);
      if (core_cycle > deadline)
        fail($sformatf("%0d offered event beats not accepted within 400000 cycles", traffic.words.size() + 1));
    end
  endtask

  task automatic wait_strip_started(int serial);
    longint deadline;
    deadline = core_cycle + 100000;
    while (last_started_serial < serial) begin
      @(posedge clk_core);
      if (core_cycle > deadline)
        fail($sformatf("strip %0d produced no output within 100000 cycles", serial));
    end
  endtask

  task automatic wait_all_output();
    last_progress_cycle = core_cycle;
    while (traffic.words.size() != 0 || offer_active || waiting_strips.size() != 0) begin
      @(posedge clk_core);
      if (core_cycle - last_progress_cycle <= PROGRESS_CYCLES)
        continue;
      if (waiting_strips.size() != 0)
        fail($sformatf("strip %0d stopped after %0d of %0d beats", waiting_strips[0].serial, beat_index,
                       BEATS_PER_STRIP));
      else
        fail($sformatf("%0d offered event beats not accepted in %0d cycles", traffic.words.size() + 1,
                       PROGRESS_CYCLES));
    end
  endtask

  task automatic finish_test();
    wait_all_output();
    pix_mode = PIX_ALWAYS;
    repeat (IDLE_TAIL_CYCLES) @(posedge clk_core);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic start_up(tap_array_t values);
    repeat (8) @(posedge clk_core);
    #0.31;
    set_core_reset(1'b1);
    @(posedge clk_fabric);
    #0.1;
    fabric_reset_request = 1'b0;
    wait_core_up();
    load_table(values);
    apply_taps();
  endtask

  // sustained workload
  task automatic run_workload();
    longint period;
    longint worst;
    for (int s = 0; s < 5; s++) begin
      traffic.offer_random_events(1500, 25);
      traffic.offer_marker(s == 4 ? FRAME_END : STRIP_END);
    end
    wait_all_output();
    worst = 0;
    for (int s = 1; s < 4; s++) begin
      period = first_beat_cycle[s + 1] - first_beat_cycle[s];
      if (period > worst)
        worst = period;
      if (close_cycle[s + 1] > first_beat_cycle[s] + 6000)
        fail($sformatf("strip %0d was closed too late to keep the row pass busy", s + 1));
    end
    $display("FIGURE strip_cycles %0d", worst);
    if (worst > STRIP_CYCLE_LIMIT)
      fail($sformatf("steady-state strip period %0d cycles exceeds %0d", worst, STRIP_CYCLE_LIMIT));
    check_counters();
    finish_test();
  endtask

  // scatter hazards
  task automatic run_scatter();
    for (int strip = 0; strip < 2; strip++) begin
      if (strip == 1)
        traffic.repeat_last_burst();
      for (int spacing = 1; spacing <= 4; spacing++)
        for (int filler = 0; filler < 3; filler++)
          traffic.offer_spacing_pattern(spacing, filler);
      for (int bank = 0; bank < 4; bank++)
        traffic.offer_bank_burst(bank, 6 + 2 * bank);
      for (int i = 0; i < 8; i++)
        traffic.offer_word_alternation();
      traffic.offer_dense_words();
      traffic.offer_near_words();
      traffic.offer_bank_burst($urandom_range(0, 3), 4);
      traffic.offer_marker_behind_word($urandom_range(0, 3), STRIP_END);
    end
    traffic.offer_random_events(200, 10);
    traffic.offer_marker(FRAME_END);
    check_counters();
    finish_test();
  endtask

  // markers and empty strips
  task automatic run_markers();
    tap_array_t second_table;
    second_table = traffic.random_table(1500);

    // other buffer free
    traffic.offer_random_events(300, 30);
    traffic.offer_first_words(64);
    traffic.offer_marker(STRIP_END);
    // the idle gap outlasts the row pass of the strip before, so the other buffer is free at the marker
    traffic.offer_first_words(200);
    traffic.offer_burst_before_marker(3, STRIP_END, 9000);

    // other buffer busy
    traffic.offer_first_words(200);
    traffic.offer_random_events(100, 0);
    traffic.offer_burst_before_marker(3, BOTH_ENDS, 40);

    // empty frame start
    traffic.offer_marker(STRIP_END);
    traffic.offer_random_events(400, 20);
    traffic.offer_marker(FRAME_END);
    traffic.offer_random_events(50, 10);

    // the reload armed here passes strip 2, which does not start a frame, and is taken by the empty strip 3
    wait_strip_started(0);
    load_table(second_table);
    apply_taps();
    read_check(APPLY_ADDRESS);
    wait_strip_started(3);
    read_check(APPLY_ADDRESS);
    finish_test();
  endtask

  function automatic void check_limits_reached(int serial);
    int limits[4];
    if (waiting_strips.size() == 0 || waiting_strips[0].serial != serial) begin
      fail($sformatf("bench: strip %0d is no longer waiting for output", serial));
      return;
    end
    waiting_strips[0].count_limits(limits);
    if (limits[0] == 0 || limits[1] == 0 || limits[2] == 0 || limits[3] == 0)
      fail($sformatf("bench: strip %0d misses a 16-bit limit (row results %0d high %0d low, pixels %0d high %0d low)",
                     serial, limits[0], limits[1], limits[2], limits[3]));
  endfunction

  // saturation and counters
  task automatic run_counters();
    // saturating counts and passes
    traffic.offer_saturating_tile(STRIP_COLUMNS - 2 * TILE, 1'b0);
    traffic.offer_saturating_tile(STRIP_COLUMNS - TILE, 1'b1);
    traffic.offer_repeated(5, 100, 20, 30);
    traffic.offer_repeated(6, 101, 16, 30);
    for (int nibble = 0; nibble < 32; nibble++)
      traffic.offer_repeated(9, 64 + nibble, 16, 10);
    for (int row = 12; row < 16; row++)
      for (int column = 200; column < 203; column++)
        traffic.offer_repeated(row, column, 18, 0);
    traffic.offer_random_events(300, 20);
    traffic.offer_marker(STRIP_END);
    check_counters();
    check_limits_reached(0);

    // single clear bits
    write_register(COUNT_CLEAR_ADDRESS, 32'h1);
    check_counters();
    write_register(COUNT_CLEAR_ADDRESS, 32'h2);
    check_counters();
    write_register(COUNT_CLEAR_ADDRESS, 32'h0);
    check_counters();
    write_register(COUNT_CLEAR_ADDRESS, 32'hffff_fff4);
    check_counters();
    read_check(COUNT_CLEAR_ADDRESS);

    // stall behind strip 1
    traffic.offer_random_events(400, 20);
    traffic.offer_marker(FRAME_END);
    traffic.offer_random_events(300, 0);
    repeat (3000) @(posedge clk_core);
    read_check(STALL_COUNT_ADDRESS);
    read_check(EVENT_COUNT_ADDRESS);

    // clear while counting
    write_register(COUNT_CLEAR_ADDRESS, 32'h2);
    read_check(STALL_COUNT_ADDRESS);
    wait_events_taken();
    traffic.offer_marker(STRIP_END);
    check_counters();
    write_register(COUNT_CLEAR_ADDRESS, 32'h7);
    check_counters();
    finish_test();
  endtask

  // back-pressure from pix_ready
  task automatic run_backpressure();
    pix_mode = PIX_STOPPED;
    for (int s = 0; s < 3; s++) begin
      traffic.offer_random_events(500, 20);
      traffic.offer_marker(STRIP_END);
    end
    repeat (14000) @(posedge clk_core);
    if (core_cycle - last_ready_cycle < 3000)
      fail("evt_ready did not fall under a long stop of pix_ready");
    if (traffic.words.size() == 0)
      fail("every event was accepted although pix_ready was low throughout");

    pix_mode = PIX_RANDOM;
    pix_ready_percent = 5;
    repeat (4000) @(posedge clk_core);
    pix_mode = PIX_BURSTS;
    repeat (6000) @(posedge clk_core);
    pix_mode = PIX_RANDOM;
    pix_ready_percent = 50;
    wait_all_output();
    check_counters();

    // long stops at tile ends
    for (int s = 0; s < 2; s++) begin
      traffic.offer_random_events(300, 20);
      traffic.offer_marker(s == 1 ? FRAME_END : STRIP_END);
    end
    pix_mode = PIX_TILE_STOPS;
    wait_all_output();
    if (tile_stops < 4)
      fail($sformatf("pix_ready stopped in %0d tiles, the back-pressure run needs at least 4", tile_stops));
    check_counters();
    finish_test();
  endtask

  // mid-frame tap changes
  task automatic run_taps();
    tap_array_t second_table;
    longint events_before;
    second_table = traffic.random_table(2047);

    // strip 1 closes after APPLY but does not start a frame, so it keeps the ramp
    traffic.offer_single_counts();
    traffic.offer_marker(STRIP_END);
    wait_strip_started(0);
    load_table(second_table);
    apply_taps();
    read_check(APPLY_ADDRESS);
    traffic.offer_random_events(400, 20);
    traffic.offer_marker(FRAME_END);

    // frame 1 with the second table
    traffic.offer_single_counts();
    traffic.offer_random_events(300, 20);
    traffic.offer_marker(STRIP_END);
    traffic.offer_random_events(300, 20);

    // strip 3 waits until the reader frees the buffer of strip 1, which is when the row pass goes on to strip 2
    while (strips_closed < 3)
      @(posedge clk_core);
    events_before = events_taken;
    while (events_taken == events_before)
      @(posedge clk_core);

    // a tap write after the row pass has reloaded and before the column pass starts the tile must not reach it
    repeat (TILE * TILE / 8) @(posedge clk_core);
    row_pass_took(2);
    write_register(tap_address(0), tap_word(-second_table[0]));
    if (last_started_serial >= 2)
      fail("bench: the tap write meant for the first tile of strip 2 completed after its first pixel");

    // disarm by a tap write
    wait_strip_started(2);
    apply_taps();
    write_register(tap_address(7), tap_word(-second_table[7]));
    read_check(APPLY_ADDRESS);
    traffic.offer_marker(FRAME_END);

    // frame 2 keeps the second table
    traffic.offer_single_counts();
    traffic.offer_marker(STRIP_END);
    finish_test();
  endtask

  // reset during a tap write
  task automatic reset_during_write(int delay, bit fabric);
    int index;
    int old_value;
    int new_value;
    int id;
    int read_id;
    ahb_result_t result;
    ahb_result_t readback;
    index = $urandom_range(1, TAP_COUNT - 2);
    old_value = regs.master[index];
    new_value = tap_from_bits(14'(old_value) ^ 14'h2a5);
    id = requests.push(tap_address(index), 1'b1, tap_word(new_value), HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 0, CHECK_NONE);
    wait_presented(id);
    if (fabric) begin
      repeat (delay) @(posedge clk_fabric);
      #0.1;
      fabric_reset_request = 1'b1;
      repeat (3) @(posedge clk_fabric);
      #0.1;
      fabric_reset_request = 1'b0;
      read_id = requests.push(tap_address(index), 1'b0, 32'd0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 0, CHECK_NONE);
    end else begin
      #(delay * FABRIC_PERIOD_NS + $urandom_range(0, 2400) / 1000.0);
      set_core_reset(1'b0);
      repeat (12) @(posedge clk_core);
      #0.23;
      set_core_reset(1'b1);
      wait_core_up();
      read_id = requests.push(tap_address(index), 1'b0, 32'd0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 0, CHECK_NONE);
    end
    ahb_wait(id, result);
    ahb_wait(read_id, readback);
    if (readback.error || readback.aborted)
      fail($sformatf("first tap read after a %s reset did not complete with OKAY", fabric ? "fabric" : "core"));
    if (!result.error && !result.aborted && readback.read_data !== 32'(new_value))
      fail($sformatf("tap %0d write completed with OKAY but reads %h, expected %h (reset %0d cycles in)",
                     index, readback.read_data, 32'(new_value), delay));
    if (readback.read_data !== 32'(new_value) && readback.read_data !== 32'(old_value))
      fail($sformatf("tap %0d reads %h after a write cut by a reset %0d cycles in, expected old %h or new %h",
                     index, readback.read_data, delay, 32'(old_value), 32'(new_value)));
    regs.master[index] = int'(readback.read_data);

    // a late replay of the cut write would overwrite this one
    write_okay(tap_address(index), tap_word(-old_value));
    read_okay(tap_address(0));
    read_okay(tap_address(index - 1));
    read_okay(tap_address(index + 1));
    read_okay(tap_address(index));
  endtask

  // reset during a tap read
  task automatic reset_during_read(int delay, bit fabric);
    int index;
    int id;
    ahb_result_t result;
    index = $urandom_range(0, TAP_COUNT - 1);
    id = requests.push(tap_address(index), 1'b0, 32'd0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 0, CHECK_NONE);
    wait_presented(id);
    if (fabric) begin
      repeat (delay) @(posedge clk_fabric);
      #0.1;
      fabric_reset_request = 1'b1;
      repeat (3) @(posedge clk_fabric);
      #0.1;
      fabric_reset_request = 1'b0;
    end else begin
      #(delay * FABRIC_PERIOD_NS + $urandom_range(0, 2400) / 1000.0);
      set_core_reset(1'b0);
      repeat (12) @(posedge clk_core);
      #0.23;
      set_core_reset(1'b1);
      wait_core_up();
    end
    read_okay(tap_address((index + 1 + $urandom_range(0, TAP_COUNT - 3)) % TAP_COUNT));
    ahb_wait(id, result);
    if (!result.error && !result.aborted && result.read_data !== 32'(regs.master[index]))
      fail($sformatf("tap %0d read completed with OKAY and %h, expected %h (reset %0d cycles in)", index,
                     result.read_data, 32'(regs.master[index]), delay));
  endtask

  task automatic wait_ready_rise(longint limit);
    longint deadline;
    deadline = core_cycle + limit;
    while (evt_ready !== 1'b1) begin
      @(posedge clk_core);
      if (core_cycle > deadline)
        fail($sformatf("evt_ready did not rise within %0d cycles of APPLY after a core reset", limit));
    end
  endtask

  task automatic wait_ready_and_valid();
    longint deadline;
    deadline = core_cycle + 20000;
    do begin
      @(posedge clk_core);
      #0.05;
      if (core_cycle > deadline)
        fail("evt_ready and pix_valid were never high together");
    end while (!(evt_valid && evt_ready === 1'b1 && pix_valid === 1'b1));
  endtask

  task automatic wait_pix_valid();
    longint deadline;
    deadline = core_cycle + 20000;
    while (pix_valid !== 1'b1) begin
      @(posedge clk_core);
      if (core_cycle > deadline)
        fail("pix_valid did not rise within 20000 cycles of a marker");
    end
  endtask

  // core reset alone in mid-traffic
  task automatic run_core_reset();
    tap_array_t second_table;
    ahb_result_t result;
    int id;
    second_table = traffic.random_table(2047);

    // strip 0 read, strip 1 filling
    traffic.offer_random_events(300, 0);
    traffic.offer_marker(STRIP_END);
    traffic.offer_random_events(3000, 0);
    wait_strip_started(0);

    // the master table changes without APPLY, so the rings keep the first table
    load_table(second_table);

    // pix_valid and evt_ready high
    traffic.offer_random_events(2000, 0);
    pix_mode = PIX_STOPPED;
    repeat (200) @(posedge clk_core);
    wait_ready_and_valid();
    #($urandom_range(50, 750) / 1000.0);
    set_core_reset(1'b0);
    pix_mode = PIX_ALWAYS;

    // ERROR while the core is down
    repeat (10) @(posedge clk_core);
    repeat (14) @(posedge clk_fabric);
    read_check(STATUS_ADDRESS);
    read_check(EVENT_COUNT_ADDRESS);
    write_register(APPLY_ADDRESS, 32'h1);
    read_check(tap_address(8));
    read_check(ID_ADDRESS);
    repeat (40) @(posedge clk_core);

    // first-cycle event and read
    id = requests.push(APPLY_ADDRESS, 1'b0, 32'd0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 0, CHECK_NONE);
    wait_presented(id);
    set_core_reset(1'b1);
    ahb_wait(id, result);
    if (!result.error && result.read_data !== 32'd0)
      fail($sformatf("APPLY read in the first cycle after a core reset: expected 0 or ERROR, got %h", result.read_data));

    // no evt_ready before APPLY
    repeat (600) @(posedge clk_core);
    wait_core_up();
    read_check(APPLY_ADDRESS);
    read_check(EVENT_COUNT_ADDRESS);
    read_check(STALL_COUNT_ADDRESS);

    // frame start with the kept table
    apply_taps();
    read_check(APPLY_ADDRESS);
    wait_ready_rise(1000);
    wait_events_taken();
    traffic.offer_marker(STRIP_END);
    wait_all_output();
    read_check(APPLY_ADDRESS);

    // evt_ready high and idle, output held, APPLY early after the release
    traffic.offer_random_events(300, 0);
    traffic.offer_marker(STRIP_END);
    wait_events_taken();
    pix_mode = PIX_STOPPED;
    wait_pix_valid();
    repeat (SETTLED_CYCLES + 2) @(posedge clk_core);
    if (evt_ready !== 1'b1)
      fail("evt_ready is low with no event offered and the other strip buffer free");
    #($urandom_range(50, 750) / 1000.0);
    set_core_reset(1'b0);
    repeat (16) @(posedge clk_core);
    #($urandom_range(50, 750) / 1000.0);
    set_core_reset(1'b1);
    pix_mode = PIX_ALWAYS;
    wait_core_up();
    apply_taps();
    wait_ready_rise(1000);

    // reset at each phase
    for (int delay = 0; delay <= 10; delay++) begin
      reset_during_write(delay, 1'b0);
      reset_during_read(delay, 1'b0);
    end
    for (int i = 0; i < TAP_COUNT; i++)
      read_check(tap_address(i));

    // discarded strips, first-cycle APPLY
    apply_taps();
    traffic.offer_random_events(300, 0);
    traffic.offer_marker(STRIP_END);
    traffic.offer_random_events(2000, 0);
    while (strips_closed < 3)
      @(posedge clk_core);
    repeat (200) @(posedge clk_core);
    #0.27;
    set_core_reset(1'b0);
    repeat (20) @(posedge clk_core);
    id = requests.push(APPLY_ADDRESS, 1'b1, 32'h1, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 0, CHECK_NONE);
    wait_presented(id);
    set_core_reset(1'b1);
    ahb_wait(id, result);
    if (result.error) begin
      wait_core_up();
      apply_taps();
    end
    wait_ready_rise(1000);
    wait_events_taken();
    traffic.offer_marker(STRIP_END);
    check_counters();
    finish_test();
  endtask

  task automatic pulse_fabric_reset(int cycles);
    @(posedge clk_fabric);
    #0.1;
    fabric_reset_request = 1'b1;
    repeat (cycles) @(posedge clk_fabric);
    #0.1;
    fabric_reset_request = 1'b0;
  endtask

  // access right after HRESETn rises
  task automatic access_after_fabric_reset(bit same_cycle);
    int index;
    int write_id;
    int read_id;
    ahb_result_t result;
    index = $urandom_range(0, TAP_COUNT - 1);
    @(posedge clk_fabric);
    #0.1;
    fabric_reset_request = 1'b1;
    repeat (3) @(posedge clk_fabric);
    #0.1;
    fabric_reset_request = 1'b0;
    if (!same_cycle) begin
      @(posedge clk_fabric);
      #0.1;
    end
    write_id = requests.push(tap_address(index), 1'b1, tap_word($urandom_range(0, 16383) - 8192), HSIZE_WORD,
                             HTRANS_NONSEQ, 1'b1, 0, CHECK_OKAY);
    read_id = requests.push(tap_address(index), 1'b0, 32'd0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 0, CHECK_OKAY);
    ahb_wait(write_id, result);
    ahb_wait(read_id, result);
    read_okay(ID_ADDRESS);
    read_okay(GEOMETRY_ADDRESS);
  endtask

  // fabric reset alone in mid-traffic
  task automatic run_fabric_reset();
    int id;
    ahb_result_t result;
    pix_mode = PIX_RANDOM;
    pix_ready_percent = 60;
    for (int s = 0; s < 3; s++) begin
      traffic.offer_random_events(700, 30);
      traffic.offer_marker(s == 2 ? FRAME_END : STRIP_END);
    end
    repeat (500) @(posedge clk_core);
    pulse_fabric_reset(4);

    // read cut by a reset
    id = requests.push(tap_address(9), 1'b0, 32'd0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 0, CHECK_NONE);
    wait_presented(id);
    pulse_fabric_reset(2);
    ahb_wait(id, result);
    read_check(tap_address(10));

    // tap writes wait until strip 0 has taken its reload
    wait_strip_started(0);
    access_after_fabric_reset(1'b1);
    access_after_fabric_reset(1'b0);
    for (int delay = 0; delay <= 10; delay++) begin
      reset_during_write(delay, 1'b1);
      reset_during_read(delay, 1'b1);
    end
    for (int i = 0; i < TAP_COUNT; i++)
      read_check(tap_address(i));
    read_check(STATUS_ADDRESS);
    wait_all_output();
    check_counters();
    finish_test();
  endtask

  // AHB-Lite slave behaviour
  task automatic run_ahb();
    logic [11:0] read_only[$];
    logic [11:0] unmapped[$];
    logic [11:0] misaligned[$];
    int ids[$];
    read_check(ID_ADDRESS);
    read_check(GEOMETRY_ADDRESS);
    read_check(STATUS_ADDRESS);
    read_check(APPLY_ADDRESS);
    read_check(COUNT_CLEAR_ADDRESS);

    // read-only registers
    read_only = '{ID_ADDRESS, GEOMETRY_ADDRESS, STATUS_ADDRESS, EVENT_COUNT_ADDRESS, STALL_COUNT_ADDRESS,
                  SAT_COUNT_ADDRESS};
    foreach (read_only[i]) begin
      write_register(read_only[i], $urandom);
      read_check(read_only[i]);
    end

    // illegal accesses
    unmapped = '{12'h014, 12'h018, 12'h01c, 12'h02c, 12'h030, 12'h040, 12'h0fc, 12'h200, 12'h204, 12'h400,
                 12'h800, 12'hffc};
    misaligned = '{12'h001, 12'h002, 12'h003, 12'h00d, 12'h022, 12'h101, 12'h102, 12'h1ff};

    // offsets past the tap table
    unmapped.push_back(tap_address(TAP_COUNT));
    unmapped.push_back(tap_address(2 * TAP_COUNT - 1));
    foreach (unmapped[i]) begin
      expect_error(unmapped[i], 1'b0, HSIZE_WORD);
      expect_error(unmapped[i], 1'b1, HSIZE_WORD);
    end
    foreach (misaligned[i]) begin
      expect_error(misaligned[i], 1'b0, HSIZE_WORD);
      expect_error(misaligned[i], 1'b1, HSIZE_WORD);
    end
    for (int size = 0; size < 8; size++)
      if (size != HSIZE_WORD) begin
        expect_error(ID_ADDRESS, 1'b0, 3'(size));
        expect_error(tap_address(size), 1'b0, 3'(size));
        expect_error(tap_address(size), 1'b1, 3'(size));
        expect_error(APPLY_ADDRESS, 1'b1, 3'(size));
      end
    for (int i = 0; i < 8; i++)
      read_check(tap_address(i));
    read_check(tap_address(TAP_COUNT - 1));
    read_check(APPLY_ADDRESS);

    // IDLE transfers
    ids.delete();
    ids.push_back(requests.push(tap_address(12), 1'b1, $urandom, HSIZE_WORD, HTRANS_IDLE));
    ids.push_back(requests.push(APPLY_ADDRESS, 1'b1, 32'h0, HSIZE_WORD, HTRANS_IDLE));
    ids.push_back(requests.push(tap_address(12), 1'b0, 32'd0));
    ids.push_back(requests.push(12'h014, 1'b0, 32'd0, HSIZE_WORD, HTRANS_IDLE));
    wait_all(ids);

    // back-to-back transfers
    ids.delete();
    ids.push_back(requests.push(ID_ADDRESS, 1'b0, 32'd0));
    ids.push_back(requests.push(tap_address(7), 1'b1, tap_word(-8192)));
    ids.push_back(requests.push(tap_address(7), 1'b0, 32'd0));
    ids.push_back(requests.push(GEOMETRY_ADDRESS, 1'b0, 32'd0));
    ids.push_back(requests.push(tap_address(8), 1'b1, tap_word(8191)));
    ids.push_back(requests.push(12'h300, 1'b0, 32'd0));
    ids.push_back(requests.push(tap_address(8), 1'b0, 32'd0));
    ids.push_back(requests.push(EVENT_COUNT_ADDRESS, 1'b0, 32'd0));
    ids.push_back(requests.push(tap_address(7), 1'b0, 32'd0));
    ids.push_back(requests.push(APPLY_ADDRESS, 1'b1, 32'hffff_fffe));
    ids.push_back(requests.push(APPLY_ADDRESS, 1'b0, 32'd0));
    ids.push_back(requests.push(STATUS_ADDRESS, 1'b1, 32'd0));
    ids.push_back(requests.push(STATUS_ADDRESS, 1'b0, 32'd0));
    wait_all(ids);

    // a burst of taps
    ids.delete();
    for (int i = 0; i < 16; i++)
      ids.push_back(requests.push(tap_address(i), 1'b0, 32'd0, HSIZE_WORD, i == 0 ? HTRANS_NONSEQ : HTRANS_SEQ));
    wait_all(ids);

    // other slaves, hready low
    ids.delete();
    ids.push_back(requests.push(tap_address(5), 1'b1, $urandom, HSIZE_WORD, HTRANS_NONSEQ, 1'b0, 3));
    ids.push_back(requests.push(tap_address(5), 1'b0, 32'd0));
    ids.push_back(requests.push(APPLY_ADDRESS, 1'b1, 32'h1, HSIZE_WORD, HTRANS_NONSEQ, 1'b0, 5));
    ids.push_back(requests.push(tap_address(6), 1'b1, tap_word(1234)));
    ids.push_back(requests.push(ID_ADDRESS, 1'b0, 32'd0, HSIZE_WORD, HTRANS_NONSEQ, 1'b0, 0));
    ids.push_back(requests.push(tap_address(6), 1'b0, 32'd0));
    ids.push_back(requests.push(tap_address(6), 1'b1, $urandom, HSIZE_WORD, HTRANS_NONSEQ, 1'b0, 1));
    ids.push_back(requests.push(12'h014, 1'b0, 32'd0));
    ids.push_back(requests.push(ID_ADDRESS, 1'b0, 32'd0, HSIZE_WORD, HTRANS_NONSEQ, 1'b0, 7));
    ids.push_back(requests.push(APPLY_ADDRESS, 1'b0, 32'd0));
    ids.push_back(requests.push(tap_address(6), 1'b0, 32'd0));
    wait_all(ids);
    read_check(tap_address(5));
    finish_test();
  endtask

  task automatic random_register_activity();
    int ids[$];
    case ($urandom_range(0, 9))
      0: read_check(ID_ADDRESS);
      1: read_check(GEOMETRY_ADDRESS);
      2: read_check(STATUS_ADDRESS);
      3: read_check(tap_address($urandom_range(0, TAP_COUNT - 1)));
      4: read_check(EVENT_COUNT_ADDRESS + 12'(4 * $urandom_range(0, 2)));
      5: read_check(APPLY_ADDRESS);
      6: begin
        ids.push_back(requests.push(tap_address($urandom_range(0, TAP_COUNT - 1)), 1'($urandom), $urandom, HSIZE_WORD,
                                    HTRANS_NONSEQ, 1'b0, $urandom_range(0, 6)));
        ids.push_back(requests.push(tap_address($urandom_range(0, TAP_COUNT - 1)), 1'b0, 32'd0));
        wait_all(ids);
      end
      7: if (last_started_serial >= 0)
        write_register(tap_address($urandom_range(0, TAP_COUNT - 1)), tap_word($urandom_range(0, 16383) - 8192));
      8: write_register(COUNT_CLEAR_ADDRESS, 32'($urandom_range(0, 7)));
      default: expect_error(12'h030 + 12'(4 * $urandom_range(0, 3)), 1'($urandom), HSIZE_WORD);
    endcase
    repeat ($urandom_range(10, 300)) @(posedge clk_fabric);
  endtask

  // random traffic
  task automatic run_random();
    longint next_change;
    for (int s = 0; s < 3; s++) begin
      if ($urandom_range(0, 9) != 0)
        traffic.offer_random_events($urandom_range(50, 1200), $urandom_range(0, 60));
      traffic.offer_marker($urandom_range(0, 2));
    end
    traffic.offer_random_events(30, 50);
    next_change = 0;
    last_progress_cycle = core_cycle;
    while (traffic.words.size() != 0 || offer_active || waiting_strips.size() != 0) begin
      if (core_cycle >= next_change) begin
        case ($urandom_range(0, 2))
          0: pix_mode = PIX_ALWAYS;
          1: pix_mode = PIX_RANDOM;
          default: pix_mode = PIX_BURSTS;
        endcase
        pix_ready_percent = $urandom_range(5, 95);
        next_change = core_cycle + $urandom_range(500, 4000);
      end
      random_register_activity();
      if (core_cycle - last_progress_cycle > 2 * PROGRESS_CYCLES)
        fail("random traffic made no progress");
    end
    check_counters();
    finish_test();
  endtask

  initial begin
    tap_array_t opening_table;
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "taps": opening_table = traffic.ramp_table();
      "counters": opening_table = traffic.extreme_table();
      "random": opening_table = traffic.random_table($urandom_range(500, 8191));
      default: opening_table = traffic.random_table(2047);
    endcase
    start_up(opening_table);
    case (test_name)
      "workload": run_workload();
      "scatter": run_scatter();
      "markers": run_markers();
      "counters": run_counters();
      "backpressure": run_backpressure();
      "taps": run_taps();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "ahb": run_ahb();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
