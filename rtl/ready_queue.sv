module ready_queue #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   solving,
  input  logic [9:0]             rows,

  input  logic [LANES-1:0]       lane_ready,
  input  logic [LANES-1:0][8:0]  lane_ready_row,
  input  logic [3:0]             load_ready,
  input  logic [3:0][8:0]        load_ready_row,

  output logic                   queue_write,
  output logic [6:0]             queue_write_address,
  output logic [63:0]            queue_write_data,
  output logic                   queue_read,
  output logic [6:0]             queue_read_address,
  input  logic [63:0]            queue_read_data,

  output logic [1:0]             start_valid,
  output logic [1:0][8:0]        start_row,
  input  logic [1:0][2:0]        reserved,
  input  logic [1:0]             solve_busy,
  input  logic [1:0]             solved,

  input  logic [1:0]             allocate,
  output logic [1:0][3:0]        allocate_slot,
  input  logic [1:0]             push,
  input  logic [1:0][3:0]        push_slot,
  input  logic [1:0]             written,
  input  logic [1:0][3:0]        written_slot,
  input  logic [15:0]            slot_done,
  input  logic [1:0][15:0]       window_valid,
  input  logic [1:0][15:0][3:0]  window_slot,
  input  logic [1:0]             word_valid,
  input  logic [1:0][3:0]        word_slot,
  input  logic [1:0]             column_valid,
  input  logic [1:0][3:0]        column_slot,
  input  logic [LANES-1:0]       lane_reading,
  input  logic [LANES-1:0][3:0]  lane_slot,

  input  logic [1:0]             pop_request,
  output logic [1:0]             pop_grant,
  output logic [1:0][3:0]        pop_slot,

  input  logic                   upstream_busy,
  output logic                   finish,
  output logic                   no_progress
);

  localparam int EVENTS = (LANES > 4) ? LANES : 4;
  localparam int SEQUENCE = EVENTS + 3;

  // ready events of this cycle, in lane or row order
  logic [EVENTS-1:0]       event_valid;
  logic [EVENTS-1:0][8:0]  event_row;

  always_comb begin
    event_valid = '0;
    event_row = '0;
    if (solving) begin
      for (int e = 0; e < LANES; e++) begin
        event_valid[e] = lane_ready[e];
        event_row[e] = lane_ready_row[e];
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        event_valid[e] = load_ready[e];
        event_row[e] = load_ready_row[e];
      end
    end
  end

  // write-combining buffer
  logic [2:0][8:0] held_row;
  logic [1:0]      held_count;
  logic            write_pending;
  logic [63:0]     write_entry;
  logic [7:0]      queue_count;
  logic [6:0]      write_pointer;
  logic [6:0]      read_pointer;

  logic [SEQUENCE-1:0][8:0] sequence_row;
  logic [3:0]               sequence_length;

  always_comb begin
    logic [3:0] position;
    sequence_row = '0;
    for (int i = 0; i < 3; i++) begin
      sequence_row[i] = held_row[i];
    end
    position = 4'(held_count);
    for (int e = 0; e < EVENTS; e++) begin
      if (event_valid[e]) begin
        sequence_row[position] = event_row[e];
      end
      position = position + 4'(event_valid[e]);
    end
    sequence_length = position;
  end

  logic flush_partial;

  assign flush_partial = solving && queue_count == '0 && !write_pending && sequence_length != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_count <= '0;
      write_pending <= 1'b0;
    end else if (sequence_length >= 4'd4) begin
      held_count <= 2'(sequence_length - 4'd4);
      write_pending <= 1'b1;
    end else if (flush_partial) begin
      held_count <= '0;
      write_pending <= 1'b1;
    end else begin
      held_count <= 2'(sequence_length);
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      write_entry[16*k +: 16] <= {4'(k) < sequence_length, 6'd0, sequence_row[k]};
    end
    if (sequence_length >= 4'd4) begin
      for (int i = 0; i < 3; i++) begin
        held_row[i] <= sequence_row[i+4];
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        held_row[i] <= sequence_row[i];
      end
    end
  end

  // queue macro
  logic read_flight;
  logic unpack_room;

  assign queue_write = write_pending;
  assign queue_write_address = write_pointer;
  assign queue_write_data = write_entry;
  assign queue_read = solving && queue_count != '0 && !read_flight && unpack_room;
  assign queue_read_address = read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      read_flight <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'(queue_write);
      read_pointer <= read_pointer + 7'(queue_read);
      queue_count <= queue_count + 8'(queue_write) - 8'(queue_read);
      read_flight <= queue_read;
    end
  end

  // Slots in use are decoded here from the walker and lane registers, so that synthesis sees the
  // whole path from those registers to the admission decision. A slot is referenced by a window
  // entry, a word in flight or a lane in d1, and walked by an entry, a word or a current column.
  logic [15:0] slot_held;
  logic [15:0] slot_reference;
  logic [15:0] slot_walked;

  always_comb begin
    slot_held = '0;
    for (int w = 0; w < 2; w++) begin
      for (int e = 0; e < 16; e++) begin
        if (window_valid[w][e]) begin
          slot_held[window_slot[w][e]] = 1'b1;
        end
      end
      if (word_valid[w]) begin
        slot_held[word_slot[w]] = 1'b1;
      end
    end
    slot_reference = slot_held;
    for (int k = 0; k < LANES; k++) begin
      if (lane_reading[k]) begin
        slot_reference[lane_slot[k]] = 1'b1;
      end
    end
    slot_walked = slot_held;
    for (int w = 0; w < 2; w++) begin
      if (column_valid[w]) begin
        slot_walked[column_slot[w]] = 1'b1;
      end
    end
  end

  // slot bookkeeping
  logic [15:0]       allocated;
  logic [15:0]       pending;
  logic [15:0]       releasing;
  logic [15:0]       ending;
  logic [4:0]        free_count;
  logic [4:0]        ending_count;
  logic signed [6:0] margin;
  logic [1:0]        granted_count;
  logic [4:0]        released_count;

  // a slot whose walk is over and that no walker still holds is free before an admitted row reaches s3
  assign ending = allocated & ~pending & slot_done & ~slot_walked;

  always_comb begin
    logic [3:0][2:0] part;
    for (int q = 0; q < 4; q++) begin
      part[q] = 3'(ending[4*q]) + 3'(ending[4*q+1]) + 3'(ending[4*q+2]) + 3'(ending[4*q+3]);
    end
    ending_count = (5'(part[0]) + 5'(part[1])) + (5'(part[2]) + 5'(part[3]));
    margin = 7'(free_count) - 7'(reserved[0]) - 7'(reserved[1]);
  end

  // the count of ending slots arrives late, so it is compared with thresholds taken from the margin
  logic signed [6:0] need_one;
  logic signed [6:0] need_two;
  logic              room_one;
  logic              room_two;

  assign need_one = 7'sd1 - margin;
  assign need_two = 7'sd2 - margin;
  assign room_one = $signed({2'd0, ending_count}) >= need_one;
  assign room_two = $signed({2'd0, ending_count}) >= need_two;

  // unpack buffer of two entries, kept in order and packed from entry 0
  logic [7:0]      unpack_valid;
  logic [7:0][8:0] unpack_row;
  logic [3:0]      unpack_count;
  logic [1:0]      offer;
  logic [1:0][7:0] offer_select;
  logic [1:0][8:0] offer_ahead;
  logic [1:0]      handed_count;

  // offers depend on registers only; admission decides late which of them leave
  always_comb begin
    offer = '0;
    offer_select = '0;
    start_row = '0;
    for (int s = 0; s < 2; s++) begin
      for (int k = 7; k >= 0; k--) begin
        if (unpack_valid[k] && unpack_row[k][0] == 1'(s)) begin
          offer[s] = 1'b1;
          offer_select[s] = 8'd1 << k;
          start_row[s] = unpack_row[k];
        end
      end
      offer_ahead[s][0] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        offer_ahead[s][k+1] = offer_ahead[s][k] | offer_select[s][k];
      end
    end
  end

  always_comb begin
    start_valid[0] = offer[0] && room_one;
    start_valid[1] = offer[1] && (offer[0] ? room_two : room_one);
    handed_count = 2'(start_valid[0]) + 2'(start_valid[1]);
  end

  // The next unpack register is formed for each of the four hand-out outcomes from registers and
  // the queue data, and admission picks one at the end, because it settles late in the cycle.
  logic [3:0]            arriving_valid;
  logic [2:0]            arriving_count;
  logic [3:0][7:0]       outcome_valid;
  logic [3:0][7:0][8:0]  outcome_row;
  logic [3:0][3:0]       outcome_count;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      arriving_valid[k] = read_flight && queue_read_data[16*k+15];
    end
    arriving_count = 3'(arriving_valid[0]) + 3'(arriving_valid[1]) + 3'(arriving_valid[2]) + 3'(arriving_valid[3]);
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [1:0] taken;
      logic [7:0] gone;
      logic [1:0] gone_count;
      taken = 2'(c);
      gone = (taken[0] ? offer_select[0] : 8'd0) | (taken[1] ? offer_select[1] : 8'd0);
      gone_count = 2'(taken[0]) + 2'(taken[1]);
      for (int i = 0; i < 8; i++) begin
        logic [3:0] offset;
        logic [8:0] kept_row;
        kept_row = '0;
        for (int g = 0; g <= 2; g++) begin
          if (i + g < 8) begin
            logic [1:0] moved;
            moved = 2'(taken[0] && offer_ahead[0][i+g]) + 2'(taken[1] && offer_ahead[1][i+g]);
            if (!gone[i+g] && moved == 2'(g)) begin
              kept_row = kept_row | unpack_row[i+g];
            end
          end
        end
        offset = (4'(i) - unpack_count) + 4'(gone_count);
        if (4'(i) + 4'(gone_count) < unpack_count) begin
          outcome_valid[c][i] = 1'b1;
          outcome_row[c][i] = kept_row;
        end else begin
          outcome_valid[c][i] = offset < 4'd4 && arriving_valid[offset[1:0]];
          outcome_row[c][i] = queue_read_data[16*offset[1:0] +: 9];
        end
      end
      outcome_count[c] = unpack_count - 4'(gone_count) + 4'(arriving_count);
    end
  end

  // room for a read after the hand-out, with the compares ahead of the late hand-out count
  assign unpack_room = unpack_count <= 4'd4
                    || (handed_count == 2'd1 && unpack_count <= 4'd5)
                    || (handed_count == 2'd2 && unpack_count <= 4'd6);

  always_ff @(posedge clk) begin
    if (rst) begin
      unpack_valid <= '0;
      unpack_count <= '0;
    end else begin
      unpack_valid <= outcome_valid[start_valid];
      unpack_count <= outcome_count[start_valid];
    end
  end

  always_ff @(posedge clk) begin
    unpack_row <= outcome_row[start_valid];
  end

  // allocation of the lowest free slots
  logic [15:0] first_free;
  logic [15:0] second_free;
  logic [15:0] granted;

  always_comb begin
    logic [15:0] rest;
    first_free = '0;
    for (int s = 15; s >= 0; s--) begin
      if (!allocated[s]) begin
        first_free = 16'd1 << s;
      end
    end
    rest = ~allocated & ~first_free;
    second_free = '0;
    for (int s = 15; s >= 0; s--) begin
      if (rest[s]) begin
        second_free = 16'd1 << s;
      end
    end
  end

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    encode = '0;
    for (int s = 0; s < 16; s++) begin
      if (onehot[s]) begin
        encode = encode | 4'(s);
      end
    end
  endfunction

  always_comb begin
    logic [15:0] second;
    second = allocate[0] ? second_free : first_free;
    allocate_slot[0] = encode(first_free);
    allocate_slot[1] = encode(second);
    granted = (allocate[0] ? first_free : 16'd0) | (allocate[1] ? second : 16'd0);
    granted_count = 2'(allocate[0]) + 2'(allocate[1]);
  end

  always_comb begin
    released_count = '0;
    for (int s = 0; s < 16; s++) begin
      released_count = released_count + 5'(releasing[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      allocated <= '0;
      pending <= '0;
      releasing <= '0;
      free_count <= 5'd16;
    end else begin
      logic [15:0] filled;
      filled = '0;
      for (int l = 0; l < 2; l++) begin
        if (written[l]) begin
          filled[written_slot[l]] = 1'b1;
        end
      end
      releasing <= allocated & ~releasing & ~pending & slot_done & ~slot_reference;
      free_count <= free_count + released_count - 5'(granted_count);
      allocated <= (allocated & ~releasing) | granted;
      pending <= (pending & ~filled) | granted;
    end
  end

  // allocation order for the walkers
  logic [15:0][3:0] order;
  logic [3:0]       order_head;
  logic [3:0]       order_tail;
  logic [4:0]       order_count;

  always_comb begin
    pop_grant[0] = pop_request[0] && order_count != '0;
    pop_grant[1] = pop_request[1] && order_count >= 5'd1 + 5'(pop_grant[0]);
    pop_slot[0] = order[order_head];
    pop_slot[1] = order[order_head + 4'(pop_grant[0])];
  end

  always_ff @(posedge clk) begin
    if (push[0]) begin
      order[order_tail] <= push_slot[0];
    end
    if (push[1]) begin
      order[order_tail + 4'(push[0])] <= push_slot[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      order_head <= order_head + 4'(pop_grant[0]) + 4'(pop_grant[1]);
      order_tail <= order_tail + 4'(push[0]) + 4'(push[1]);
      order_count <= order_count + 5'(push[0]) + 5'(push[1]) - 5'(pop_grant[0]) - 5'(pop_grant[1]);
    end
  end

  // completion and progress
  logic [9:0] solved_count;
  logic       empty;

  always_ff @(posedge clk) begin
    if (rst || !solving) begin
      solved_count <= '0;
    end else begin
      solved_count <= solved_count + 10'(solved[0]) + 10'(solved[1]);
    end
  end

  assign empty = !upstream_busy && solve_busy == '0 && order_count == '0 && allocated == '0
              && held_count == '0 && !write_pending && queue_count == '0 && !read_flight
              && unpack_valid == '0;
  assign finish = solving && empty;
  assign no_progress = finish && solved_count != rows;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!queue_write || queue_count < 8'd128);
      assert (!allocate[0] || first_free != '0);
      assert (!allocate[1] || (allocate[0] ? second_free : first_free) != '0);
      assert (order_count <= 5'd16);
      assert (unpack_count <= 4'd8);
    end
  end

endmodule
