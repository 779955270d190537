`timescale 1ns/1ps

package sra_model_pkg;

  localparam int STRIP_ROWS = 64;
  localparam int STRIP_COLUMNS = 512;
  localparam int TILE = 32;
  localparam int TILES_ACROSS = STRIP_COLUMNS / TILE;
  localparam int TILES_DOWN = STRIP_ROWS / TILE;
  localparam int TILES = TILES_ACROSS * TILES_DOWN;
  localparam int OUTPUTS = TILE / 4;
  localparam int TAP_COUNT = TILE;
  localparam int BEATS_PER_COLUMN = OUTPUTS / 4;
  localparam int BEATS_PER_TILE = OUTPUTS * BEATS_PER_COLUMN;
  localparam int BEATS_PER_STRIP = TILES * BEATS_PER_TILE;
  localparam int COUNT_LIMIT = 15;
  localparam int ROW_SHIFT = 3;
  localparam int COLUMN_SHIFT = 15;

  // register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] GEOMETRY_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] APPLY_ADDRESS = 12'h00C;
  localparam logic [11:0] COUNT_CLEAR_ADDRESS = 12'h010;
  localparam logic [11:0] EVENT_COUNT_ADDRESS = 12'h020;
  localparam logic [11:0] STALL_COUNT_ADDRESS = 12'h024;
  localparam logic [11:0] SAT_COUNT_ADDRESS = 12'h028;
  localparam logic [11:0] TAP_ADDRESS = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h5352_0001;
  localparam logic [31:0] GEOMETRY_VALUE = {4'd0, 8'(TILE), 12'(STRIP_COLUMNS), 8'(STRIP_ROWS)};

  localparam int EVENT_COUNTER = 0;
  localparam int STALL_COUNTER = 1;
  localparam int SAT_COUNTER = 2;

  typedef int tap_array_t[TAP_COUNT];

  function automatic longint round_half_even(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic longint saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic int tap_from_bits(logic [13:0] bits);
    return int'($signed(bits));
  endfunction

  // the tap window holds TAP_COUNT words, and offsets above it are unmapped
  function automatic bit is_tap(logic [11:0] address);
    return address >= TAP_ADDRESS && address < TAP_ADDRESS + 12'(4 * TAP_COUNT) && address[1:0] == 2'b00;
  endfunction

  function automatic int tap_index(logic [11:0] address);
    return int'(address - TAP_ADDRESS) / 4;
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    case (address)
      ID_ADDRESS, GEOMETRY_ADDRESS, STATUS_ADDRESS, APPLY_ADDRESS, COUNT_CLEAR_ADDRESS,
      EVENT_COUNT_ADDRESS, STALL_COUNT_ADDRESS, SAT_COUNT_ADDRESS:
        return 1'b1;
      default:
        return is_tap(address);
    endcase
  endfunction

  function automatic bit is_legal(logic [11:0] address, logic [2:0] size);
    return size == 3'b010 && address[1:0] == 2'b00 && is_mapped(address);
  endfunction

  function automatic bit is_core(logic [11:0] address);
    return is_mapped(address) && !(address inside {ID_ADDRESS, GEOMETRY_ADDRESS, STATUS_ADDRESS});
  endfunction

  function automatic int counter_of(logic [11:0] address);
    case (address)
      EVENT_COUNT_ADDRESS: return EVENT_COUNTER;
      STALL_COUNT_ADDRESS: return STALL_COUNTER;
      SAT_COUNT_ADDRESS: return SAT_COUNTER;
      default: return -1;
    endcase
  endfunction

  class strip_model;
    int unsigned serial;
    bit frame_start;
    byte unsigned count[STRIP_ROWS][STRIP_COLUMNS];
    tap_array_t taps;
    int row_value[TILES][TILE][OUTPUTS];
    int pixel[TILES][OUTPUTS][OUTPUTS];
    logic [63:0] beat[BEATS_PER_STRIP];

    // loop bounds are variables, not constants, so that verilator keeps the nested sums as loops
    int rows = STRIP_ROWS;
    int columns = STRIP_COLUMNS;
    int tile_width = TILE;
    int tiles = TILES;
    int tiles_across = TILES_ACROSS;
    int outputs = OUTPUTS;

    function new(bit frame_start);
      this.frame_start = frame_start;
      for (int row = 0; row < rows; row++)
        for (int column = 0; column < columns; column++)
          count[row][column] = 0;
    endfunction

    // returns 1 when the increment found the count at its limit
    function bit add_event(int row, int column);
      if (count[row][column] == COUNT_LIMIT)
        return 1'b1;
      count[row][column] = count[row][column] + 1;
      return 1'b0;
    endfunction

    // tiles in raster order
    function void transform(tap_array_t table_values);
      longint sum;
      bit empty_row;
      int index;
      int top;
      int left;
      taps = table_values;

      // row pass
      for (int tile = 0; tile < tiles; tile++) begin
        top = tile_width * (tile / tiles_across);
        left = tile_width * (tile % tiles_across);
        for (int row = 0; row < tile_width; row++) begin
          empty_row = 1'b1;
          for (int n = 0; n < tile_width; n++)
            if (count[top + row][left + n] != 0)
              empty_row = 1'b0;
          for (int k = 0; k < outputs; k++) begin
            sum = 0;
            if (!empty_row)
              for (int n = 0; n < tile_width; n++)
                sum += longint'(count[top + row][left + n]) * longint'(taps[(n - 4 * k) & (tile_width - 1)]);
            row_value[tile][row][k] = int'(saturate16(round_half_even(sum, ROW_SHIFT)));
          end
        end
      end

      // column pass
      for (int tile = 0; tile < tiles; tile++)
        for (int k = 0; k < outputs; k++)
          for (int m = 0; m < outputs; m++) begin
            sum = 0;
            for (int row = 0; row < tile_width; row++)
              sum += longint'(row_value[tile][row][k]) * longint'(taps[(row - 4 * m) & (tile_width - 1)]);
            pixel[tile][m][k] = int'(saturate16(round_half_even(sum, COLUMN_SHIFT)));
          end

      // beat order
      index = 0;
      for (int tile = 0; tile < tiles; tile++)
        for (int k = 0; k < outputs; k++)
          for (int m = 0; m < outputs; m++) begin
            beat[index][16 * (m % 4) +: 16] = 16'(pixel[tile][m][k]);
            if (m % 4 == 3)
              index++;
          end
    endfunction

    // row results and pixels at 32767 and at -32768
    function void count_limits(output int limits[4]);
      limits = '{0, 0, 0, 0};
      for (int tile = 0; tile < tiles; tile++)
        for (int k = 0; k < outputs; k++) begin
          for (int row = 0; row < tile_width; row++) begin
            limits[0] += int'(row_value[tile][row][k] == 32767);
            limits[1] += int'(row_value[tile][row][k] == -32768);
          end
          for (int m = 0; m < outputs; m++) begin
            limits[2] += int'(pixel[tile][m][k] == 32767);
            limits[3] += int'(pixel[tile][m][k] == -32768);
          end
        end
    endfunction
  endclass

  class register_model;
    tap_array_t master;
    tap_array_t ring;
    bit ring_known;
    bit armed;
    bit taps_valid;
    int unsigned counter[3];

    function new();
      foreach (master[i])
        master[i] = 0;
      core_reset();
    endfunction

    // the master table has no reset and is kept
    function void core_reset();
      ring_known = 1'b0;
      armed = 1'b0;
      taps_valid = 1'b0;
      foreach (counter[i])
        counter[i] = 0;
    endfunction

    function void write(logic [11:0] address, logic [31:0] data);
      if (address == APPLY_ADDRESS && data[0]) begin
        armed = 1'b1;
        taps_valid = 1'b1;
      end
      if (address == COUNT_CLEAR_ADDRESS)
        for (int i = 0; i < 3; i++)
          if (data[i])
            counter[i] = 0;
      if (is_tap(address)) begin
        master[tap_index(address)] = tap_from_bits(data[13:0]);
        armed = 1'b0;
      end
    endfunction

    function logic [31:0] read(logic [11:0] address, bit core_up);
      if (is_tap(address))
        return 32'(master[tap_index(address)]);
      case (address)
        ID_ADDRESS: return ID_VALUE;
        GEOMETRY_ADDRESS: return GEOMETRY_VALUE;
        STATUS_ADDRESS: return {31'd0, core_up};
        APPLY_ADDRESS: return {30'd0, taps_valid, armed};
        EVENT_COUNT_ADDRESS: return counter[EVENT_COUNTER];
        STALL_COUNT_ADDRESS: return counter[STALL_COUNTER];
        SAT_COUNT_ADDRESS: return counter[SAT_COUNTER];
        default: return 32'd0;
      endcase
    endfunction

    // reload rule, applied when the row pass starts the first tile of a strip
    function bit start_strip(bit frame_start, output bit reloaded);
      reloaded = frame_start && armed;
      if (reloaded) begin
        ring = master;
        ring_known = 1'b1;
        armed = 1'b0;
      end
      return ring_known;
    endfunction
  endclass

endpackage
