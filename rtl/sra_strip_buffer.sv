module sra_strip_buffer (
  input  logic              clk,
  input  logic              rst_logic,
  input  logic              current_buffer,
  input  logic              frame_start,
  input  logic              close_valid,
  input  logic              close_buffer,
  input  logic [1:0]        hold,
  output logic [1:0]        buffer_free,
  output logic [1:0]        buffer_open,
  output logic              init_done,
  input  logic [3:0][1:0]   lane_enable,
  input  logic [3:0]        lane_write,
  input  logic [3:0][7:0]   lane_address,
  input  logic [3:0][127:0] lane_write_data,
  output logic [3:0][127:0] lane_read_a,
  output logic [3:0][127:0] lane_read_b,
  input  logic [3:0]        reader_enable,
  input  logic              reader_write,
  input  logic [7:0]        reader_address,
  input  logic              strip_done,
  output logic              read_ready,
  output logic              read_frame,
  output logic [3:0][127:0] reader_read_data
);

  // bit 0 set while the lanes own the buffer
  typedef enum logic [1:0] {
    FREE   = 2'b00,
    ACCUM  = 2'b01,
    CLOSED = 2'b11,
    READ   = 2'b10
  } buffer_state_t;

  buffer_state_t [1:0]    state_q;
  logic [1:0]             frame_q;
  logic                   read_turn_q;
  logic [7:0]             init_address_q;
  logic                   hand_over;
  logic                   read_buffer;
  logic [1:0]             lane_owns;
  logic [1:0]             reader_owns;
  logic [1:0][3:0][127:0] read_data;

  // ownership
  // strips close alternately in A and B, so the reader takes them in that order too.
  // a strip closed behind an older one that still waits for its lanes must not jump ahead.
  assign hand_over = state_q[read_turn_q] == CLOSED && !hold[read_turn_q] && state_q[!read_turn_q] != READ;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      for (int p = 0; p < 2; p++) begin
        state_q[p] <= FREE;
        frame_q[p] <= 1'b0;
      end
      read_turn_q <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        case (state_q[p])
          FREE: begin
            if (init_done && current_buffer == 1'(p)) begin
              state_q[p] <= ACCUM;
              frame_q[p] <= frame_start;
            end
          end
          ACCUM: begin
            // the marker closes its buffer from the ingress register, one edge after acceptance
            if (close_valid && close_buffer == 1'(p)) begin
              state_q[p] <= CLOSED;
            end
          end
          CLOSED: begin
            if (hand_over && read_turn_q == 1'(p)) begin
              state_q[p] <= READ;
            end
          end
          READ: begin
            if (strip_done) begin
              state_q[p] <= FREE;
            end
          end
        endcase
      end
      if (hand_over) begin
        read_turn_q <= !read_turn_q;
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_state
    assign buffer_free[p] = state_q[p] == FREE;
    assign buffer_open[p] = state_q[p] == FREE || state_q[p] == ACCUM;
    assign lane_owns[p] = init_done & state_q[p][0];
    assign reader_owns[p] = state_q[p] == READ;
  end

  assign read_buffer = reader_owns[1];
  assign read_ready = |reader_owns;
  assign read_frame = frame_q[read_buffer];

  // init clear
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      init_address_q <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_address_q <= init_address_q + 8'd1;
      init_done <= &init_address_q;
    end
  end

  // macros and access mux
  for (genvar p = 0; p < 2; p++) begin : g_buffer
    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic         enable;
      logic         write_enable;
      logic [7:0]   address;
      logic [127:0] write_data;

      assign enable = !init_done | (lane_owns[p] & lane_enable[b][p]) | (reader_owns[p] & reader_enable[b]);
      assign write_enable = !init_done | (lane_owns[p] & lane_write[b]) | (reader_owns[p] & reader_write);
      assign address = !init_done ? init_address_q : reader_owns[p] ? reader_address : lane_address[b];
      assign write_data = {128{lane_owns[p]}} & lane_write_data[b];

      sra_sram_256x128 u_sram (
        .clk          (clk),
        .enable       (enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data),
        .read_data    (read_data[p][b])
      );

      a_lane_owner: assert property (@(posedge clk) disable iff (rst_logic)
        !lane_enable[b][p] || lane_owns[p]);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_read
    assign lane_read_a[b] = read_data[0][b];
    assign lane_read_b[b] = read_data[1][b];
    assign reader_read_data[b] = read_buffer ? read_data[1][b] : read_data[0][b];

    a_reader_owner: assert property (@(posedge clk) disable iff (rst_logic)
      !reader_enable[b] || read_ready);
  end

  a_one_reader: assert property (@(posedge clk) disable iff (rst_logic)
    !(reader_owns[0] && reader_owns[1]));

  a_close_owned: assert property (@(posedge clk) disable iff (rst_logic)
    !close_valid || state_q[close_buffer] == ACCUM);

endmodule
