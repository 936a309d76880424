module walker (
  input  logic              clk,
  input  logic              rst,

  output logic              pop_request,
  input  logic              pop_grant,
  input  logic [3:0]        pop_slot,

  output logic [3:0]        entry_slot,
  input  logic [11:0]       entry_ptr,
  input  logic [11:0]       entry_end,
  input  logic              entry_last,

  output logic              ptr_write,
  output logic [3:0]        ptr_write_slot,
  output logic [11:0]       ptr_write_value,
  output logic              ptr_write_last,

  output logic              memory_request,
  output logic              memory_select,
  output logic [7:0]        memory_address,
  input  logic              memory_grant,
  input  logic [1:0][127:0] memory_data,

  input  logic [7:0]        stamp,
  input  logic [3:0][1:0]   hold_valid,
  input  logic [3:0][1:0][6:0] hold_address,
  output logic [15:0]       window_valid,
  output logic [15:0][37:0] window_entry,
  input  logic [15:0]       window_gone,
  input  logic [4:0]        window_taken,

  output logic              current_valid,
  output logic [3:0]        current_slot,
  output logic              flight_valid,
  output logic [3:0]        flight_slot,
  output logic              busy
);

  logic [11:0] current_ptr;
  logic [11:0] current_end;

  logic        next_valid;
  logic [3:0]  next_slot;

  logic [2:0]  flight_count;
  logic [1:0]  flight_first;
  logic        flight_select;

  logic [4:0]  window_count;
  logic [4:0]  occupancy;

  // the size and end flag of the next word are kept in registers, because the issue decision
  // feeds the memory grant, the column hand-over and the allocation FIFO in the same cycle
  logic [2:0]  issue_count;
  logic        current_last;

  logic [11:0] word_end;
  logic [11:0] issue_ptr;
  logic        issue;
  logic        current_ends;
  logic        consume;

  assign word_end = {current_ptr[11:2] + 10'd1, 2'b00};
  assign issue_ptr = current_last ? current_end : word_end;

  assign memory_request = current_valid && 6'(occupancy) + 6'(issue_count) <= 6'd16;
  assign memory_select = current_ptr[2];
  assign memory_address = current_ptr[10:3];
  assign issue = memory_request && memory_grant;
  assign current_ends = issue && current_last;

  assign ptr_write = issue;
  assign ptr_write_slot = current_slot;
  assign ptr_write_value = issue_ptr;

  // column hand-over from next to current
  assign consume = next_valid && (!current_valid || current_ends);
  assign entry_slot = next_slot;
  assign pop_request = !next_valid || consume;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (consume) begin
      current_valid <= 1'b1;
    end else if (current_ends) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      current_slot <= next_slot;
      current_ptr <= entry_ptr;
      current_end <= entry_end;
    end else if (issue) begin
      current_ptr <= issue_ptr;
    end
  end

  // next word of a new column and of the current one, both ready before the late select
  // the register file keeps whether a column's next word is its last, so the read needs no compare
  logic [2:0]  entry_count;
  logic [11:0] following_end;
  logic        following_last;
  logic [2:0]  following_count;

  assign entry_count = entry_last ? 3'(entry_end[2:0] - entry_ptr[2:0]) : 3'd4 - 3'(entry_ptr[1:0]);
  assign following_end = {word_end[11:2] + 10'd1, 2'b00};
  assign following_last = current_end <= following_end;
  assign following_count = following_last ? 3'(current_end - word_end) : 3'd4;
  assign ptr_write_last = current_last || following_last;

  always_ff @(posedge clk) begin
    if (consume) begin
      current_last <= entry_last;
      issue_count <= entry_count;
    end else if (issue) begin
      current_last <= following_last;
      issue_count <= following_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else if (pop_grant) begin
      next_valid <= 1'b1;
    end else if (consume) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_grant) begin
      next_slot <= pop_slot;
    end
  end

  // word in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= 1'b0;
      flight_count <= '0;
    end else begin
      flight_valid <= issue;
      flight_count <= issue ? issue_count : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    flight_slot <= current_slot;
    flight_first <= current_ptr[1:0];
    flight_select <= current_ptr[2];
  end

  // arriving slots, lowest nonzero index first
  logic [127:0]     word;
  logic [3:0][36:0] arrival;

  assign word = memory_data[flight_select];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [1:0] position;
      position = flight_first + 2'(m);
      arrival[m] = {stamp, flight_slot, word[32*position +: 16], word[32*position+16 +: 9]};
    end
  end

  // The window keeps the holes of the slots that dispatch took in the previous cycle and closes
  // them one cycle later, so the compaction is steered by registers. Only the valid bits wait for
  // dispatch. Each cycle opens at most four holes, which leaves room for the arriving word.
  logic [15:0][4:0]  move;

  always_comb begin
    logic [2:0] holes;
    holes = '0;
    for (int j = 0; j < 16; j++) begin
      for (int s = 0; s <= 4; s++) begin
        move[j][s] = window_valid[j] && holes == 3'(s);
      end
      holes = holes + 3'(!window_valid[j] && holes != 3'd7);
    end
  end

  // compaction, then the arriving word below the kept entries
  // dispatch reports the slots it took at their compacted positions
  logic [15:0][36:0] compact_entry;
  logic [15:0]       extended_valid;
  logic [15:0][37:0] extended_entry;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      compact_entry[i] = '0;
      for (int s = 0; s <= 4; s++) begin
        if (i + s < 16) begin
          compact_entry[i] = compact_entry[i] | (move[i+s][s] ? window_entry[i+s][36:0] : 37'd0);
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [4:0] offset;
      offset = 5'(i) - window_count;
      if (5'(i) < window_count) begin
        extended_valid[i] = !window_gone[i];
        extended_entry[i][36:0] = compact_entry[i];
      end else begin
        extended_valid[i] = offset < 5'(flight_count);
        extended_entry[i][36:0] = arrival[offset[1:0]];
      end
      extended_entry[i][37] = 1'b0;
      for (int s = 0; s < 2; s++) begin
        if (hold_valid[extended_entry[i][1:0]][s] && hold_address[extended_entry[i][1:0]][s] == extended_entry[i][8:2]) begin
          extended_entry[i][37] = 1'b1;
        end
      end
    end
  end

  // new counts from the arrivals and the number of slots dispatch took
  logic [4:0] count_after;
  logic [4:0] occupancy_after;

  always_comb begin
    logic [4:0] occupancy_before;
    occupancy_before = occupancy + (issue ? 5'(issue_count) : 5'd0);
    count_after = '0;
    occupancy_after = '0;
    for (int m = 0; m <= 4; m++) begin
      if (window_taken[m]) begin
        count_after = count_after | (occupancy - 5'(m));
        occupancy_after = occupancy_after | (occupancy_before - 5'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= '0;
      window_count <= '0;
      occupancy <= '0;
    end else begin
      window_valid <= extended_valid;
      window_count <= count_after;
      occupancy <= occupancy_after;
    end
  end

  always_ff @(posedge clk) begin
    window_entry <= extended_entry;
  end

  assign busy = current_valid || next_valid || flight_valid || window_count != '0;

  // occupancy tracks the window and the word in flight, no kept entry is more than four holes up,
  // and the stored last-word flag agrees with the pointers read
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (occupancy == window_count + 5'(flight_count));
      assert ($countones(window_valid) == 32'(window_count));
      for (int j = 0; j < 16; j++) begin
        assert (!window_valid[j] || move[j] != '0);
      end
      assert (!consume || entry_last == (entry_end <= {entry_ptr[11:2] + 10'd1, 2'b00}));
    end
  end

endmodule
