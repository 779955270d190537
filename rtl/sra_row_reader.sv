module sra_row_reader #(
  parameter int TILE = 32
) (
  input  logic              clk,
  input  logic              rst_logic,
  input  logic              scan_en,
  input  logic              read_ready,
  input  logic              read_frame,
  input  logic [3:0][127:0] read_data,
  output logic [3:0]        mem_enable,
  output logic              mem_write,
  output logic [7:0]        mem_address,
  output logic              strip_done,
  output logic              pts_valid,
  output logic [15:0]       pts_data,
  output logic              pts_first,
  output logic              pts_frame,
  input  logic              pts_ready
);

  localparam int ROW_WORDS = TILE / 32;
  localparam int TILE_WORDS = TILE * ROW_WORDS;
  localparam int TILES_ACROSS = 512 / TILE;
  localparam int ROW_SHIFT = $clog2(ROW_WORDS);
  localparam int TILE_SHIFT = $clog2(TILE_WORDS);
  localparam int ACROSS_SHIFT = $clog2(TILES_ACROSS);
  localparam int BAND_SHIFT = $clog2(TILE);

  logic [9:0]        fetch_word_q;
  logic              fetch_end_q;
  logic [9:0]        word_in_tile;
  logic [9:0]        tile_index;
  logic [5:0]        grid_row;
  logic [3:0]        word_column;
  logic              pin_read;
  logic              read_start;
  logic              pin_last_q;
  logic              pin_first_q;
  logic              pin_frame_q;

  logic [3:0]        capture_q;
  logic [3:0][127:0] bank_pick;
  logic              ahead_valid_q;
  logic [3:0]        ahead_select_q;
  logic              ahead_first_q;
  logic              ahead_frame_q;
  logic [127:0]      ahead_word;

  logic [127:0]      word_q;
  logic              word_valid_q;
  logic              word_first_q;
  logic              word_frame_q;
  logic [2:0]        beat_q;
  logic              beat_take;
  logic              word_end;
  logic              word_load;

  // word order of the strip
  assign word_in_tile = fetch_word_q & 10'(TILE_WORDS - 1);
  assign tile_index = fetch_word_q >> TILE_SHIFT;
  assign grid_row = 6'(((tile_index >> ACROSS_SHIFT) << BAND_SHIFT) | (word_in_tile >> ROW_SHIFT));
  assign word_column = 4'(((tile_index & 10'(TILES_ACROSS - 1)) << ROW_SHIFT) | (word_in_tile & 10'(ROW_WORDS - 1)));

  // read, then clear at the next edge
  // one word waits in the bank registers at most, which is enough because a word
  // streams for eight cycles and takes four from the read decision to the register.
  assign pin_read = |mem_enable & !mem_write;
  assign read_start = read_ready & !fetch_end_q & !ahead_valid_q & !pin_read & !(|capture_q);
  assign strip_done = mem_write & pin_last_q;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      mem_enable <= '0;
      mem_write <= 1'b0;
      fetch_word_q <= '0;
      fetch_end_q <= 1'b0;
    end else begin
      if (read_start) begin
        mem_enable <= 4'd1 << grid_row[1:0];
        mem_write <= 1'b0;
        fetch_word_q <= fetch_word_q + 10'd1;
        fetch_end_q <= &fetch_word_q;
      end else if (pin_read) begin
        mem_write <= 1'b1;
      end else begin
        mem_enable <= '0;
        mem_write <= 1'b0;
      end
      if (strip_done) begin
        fetch_end_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      mem_address <= {grid_row[5:2], word_column};
      pin_last_q <= &fetch_word_q;
      pin_first_q <= word_in_tile == '0;
      pin_frame_q <= fetch_word_q == '0 && read_frame;
    end
  end

  // bank registers
  // they load twice in 64 cycles, so each bank's register runs on its own gated clock.
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      capture_q <= '0;
    end else begin
      capture_q <= pin_read ? mem_enable : '0;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         bank_clock;
    logic [127:0] bank_word_q;

    sra_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (capture_q[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      bank_word_q <= read_data[b];
    end

    assign bank_pick[b] = {128{ahead_select_q[b]}} & bank_word_q;
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      ahead_valid_q <= 1'b0;
    end else if (|capture_q) begin
      ahead_valid_q <= 1'b1;
    end else if (word_load) begin
      ahead_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (|capture_q) begin
      ahead_select_q <= capture_q;
      ahead_first_q <= pin_first_q;
      ahead_frame_q <= pin_frame_q;
    end
  end

  assign ahead_word = bank_pick[0] | bank_pick[1] | bank_pick[2] | bank_pick[3];

  // word to beats
  assign beat_take = word_valid_q & (!pts_valid | pts_ready);
  assign word_end = beat_take & (&beat_q);
  assign word_load = ahead_valid_q & (!word_valid_q | word_end);

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      word_valid_q <= 1'b0;
      beat_q <= '0;
    end else begin
      if (word_load) begin
        word_valid_q <= 1'b1;
      end else if (word_end) begin
        word_valid_q <= 1'b0;
      end
      if (beat_take) begin
        beat_q <= beat_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      word_q <= ahead_word;
      word_first_q <= ahead_first_q;
      word_frame_q <= ahead_frame_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      pts_valid <= 1'b0;
      pts_first <= 1'b0;
      pts_frame <= 1'b0;
    end else if (beat_take) begin
      pts_valid <= 1'b1;
      pts_first <= word_first_q && beat_q == '0;
      pts_frame <= word_frame_q && beat_q == '0;
    end else if (pts_ready) begin
      pts_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      pts_data <= word_q[16*beat_q+:16];
    end
  end

endmodule
