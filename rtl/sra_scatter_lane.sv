module sra_scatter_lane (
  input  logic         clk,
  input  logic         rst_logic,
  input  logic         ingress_valid,
  input  logic         ingress_buffer,
  input  logic [7:0]   ingress_word,
  input  logic [4:0]   ingress_nibble,
  input  logic [127:0] read_a,
  input  logic [127:0] read_b,
  output logic [1:0]   mem_enable,
  output logic         mem_write,
  output logic [7:0]   mem_address,
  output logic [127:0] mem_write_data,
  output logic         full,
  output logic [1:0]   hold,
  output logic         saturate
);

  localparam int QUEUE_DEPTH = 3;
  localparam int ADMIT_LIMIT = 2;

  typedef struct packed {
    logic       buffer;
    logic [7:0] word;
    logic [4:0] nibble;
  } entry_t;

  entry_t                 queue_q [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_valid_q;
  logic [QUEUE_DEPTH-1:0] kept_valid;
  logic [QUEUE_DEPTH-1:0] push_slot;
  entry_t                 ingress_entry;
  entry_t                 candidate;
  logic                   candidate_valid;
  logic                   same_word;
  logic                   advance;
  logic                   forward;
  logic                   pop;
  logic                   push;

  logic                   write_valid_q;
  logic                   write_buffer_q;
  logic [7:0]             write_word_q;
  logic [31:0]            write_select_q;
  logic                   from_a_q;
  logic                   from_b_q;
  logic                   from_forward_q;
  logic [127:0]           forward_q;
  logic [127:0]           old_word;
  logic [31:0]            found_full;

  // candidate for the next edge
  assign ingress_entry = {ingress_buffer, ingress_word, ingress_nibble};
  assign candidate = queue_valid_q[0] ? queue_q[0] : ingress_entry;
  assign candidate_valid = queue_valid_q[0] | ingress_valid;
  assign same_word = write_valid_q & (candidate.buffer == write_buffer_q) & (candidate.word == write_word_q);
  assign advance = candidate_valid & (!write_valid_q | same_word);
  assign forward = candidate_valid & same_word;

  // wait queue
  assign pop = queue_valid_q[0] & advance;
  assign push = ingress_valid & (queue_valid_q[0] | !advance);
  assign kept_valid = pop ? queue_valid_q >> 1 : queue_valid_q;
  assign push_slot = push ? {kept_valid[QUEUE_DEPTH-2:0], 1'b1} & ~kept_valid : '0;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      queue_valid_q <= '0;
    end else begin
      queue_valid_q <= kept_valid | push_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
      if (push_slot[i]) begin
        queue_q[i] <= ingress_entry;
      end else if (pop) begin
        queue_q[i] <= queue_q[i + 1];
      end
    end
    if (push_slot[QUEUE_DEPTH-1]) begin
      queue_q[QUEUE_DEPTH-1] <= ingress_entry;
    end
  end

  // write stage
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      write_buffer_q <= candidate.buffer;
      write_word_q <= candidate.word;
      write_select_q <= 32'd1 << candidate.nibble;
      from_a_q <= !forward & !candidate.buffer;
      from_b_q <= !forward & candidate.buffer;
      from_forward_q <= forward;
    end
    if (forward) begin
      forward_q <= mem_write_data;
    end
  end

  // saturating increment
  // the write data is not registered: it runs from the macro read data of the last
  // edge straight to the write pins, so only registered selects may feed this path.
  assign old_word = ({128{from_a_q}} & read_a) | ({128{from_b_q}} & read_b) | ({128{from_forward_q}} & forward_q);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      found_full[i] = write_select_q[i] & (&old_word[4*i+:4]);
      mem_write_data[4*i+:4] = old_word[4*i+:4] + {3'd0, write_select_q[i] & !found_full[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      saturate <= 1'b0;
    end else begin
      saturate <= write_valid_q & |found_full;
    end
  end

  // macro pins
  assign mem_write = write_valid_q;
  assign mem_address = write_valid_q ? write_word_q : candidate.word;
  assign mem_enable[0] = write_valid_q ? !write_buffer_q : candidate_valid & !candidate.buffer;
  assign mem_enable[1] = write_valid_q ? write_buffer_q : candidate_valid & candidate.buffer;

  // admission and hand-over
  assign full = queue_valid_q[ADMIT_LIMIT] | (queue_valid_q[ADMIT_LIMIT-1] & ingress_valid);

  always_comb begin
    hold[0] = (write_valid_q & !write_buffer_q) | (ingress_valid & !ingress_buffer);
    hold[1] = (write_valid_q & write_buffer_q) | (ingress_valid & ingress_buffer);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      hold[0] = hold[0] | (queue_valid_q[i] & !queue_q[i].buffer);
      hold[1] = hold[1] | (queue_valid_q[i] & queue_q[i].buffer);
    end
  end

  // write within 7 cycles of acceptance
  // the lane is first in, first out, so the event that sat in the ingress register six
  // cycles ago has left the wait queue once fewer events wait than have arrived since.
  // it then writes at the next edge.
  a_write_latency: assert property (@(posedge clk) disable iff (rst_logic)
    !$past(ingress_valid, 6)
    || $countones({queue_valid_q, ingress_valid})
       <= $countones({ingress_valid, $past(ingress_valid, 1), $past(ingress_valid, 2),
                      $past(ingress_valid, 3), $past(ingress_valid, 4), $past(ingress_valid, 5)}));

  a_queue_room: assert property (@(posedge clk) disable iff (rst_logic)
    !(push & kept_valid[QUEUE_DEPTH-1]));

endmodule
