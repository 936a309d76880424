module walker (
  input  logic              clk,
  input  logic              rst,

  output logic              pop_request,
  input  logic              pop_grant,
  input  logic [3:0]        pop_slot,

  output logic [3:0]        entry_slot,
  input  logic [11:0]       entry_ptr,
  input  logic [11:0]       entry_end,

  output logic              ptr_write,
  output logic [3:0]        ptr_write_slot,
  output logic [11:0]       ptr_write_value,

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
  input  logic [15:0][4:0]  window_move,
  input  logic [4:0]        window_taken,

  output logic [15:0]       slot_reference,
  output logic [15:0]       slot_walked,
  output logic              busy
);

  logic        current_valid;
  logic [3:0]  current_slot;
  logic [11:0] current_ptr;
  logic [11:0] current_end;

  logic        next_valid;
  logic [3:0]  next_slot;

  logic        flight_valid;
  logic [3:0]  flight_slot;
  logic [2:0]  flight_count;
  logic [1:0]  flight_first;
  logic        flight_select;

  logic [4:0]  window_count;

  // issue of the next nonzero word
  logic [11:0] word_end;
  logic [11:0] issue_ptr;
  logic [2:0]  issue_count;
  logic [5:0]  window_demand;
  logic        issue;
  logic        current_ends;
  logic        consume;

  assign word_end = {current_ptr[11:2] + 10'd1, 2'b00};
  assign issue_ptr = (current_end < word_end) ? current_end : word_end;
  assign issue_count = 3'(issue_ptr - current_ptr);
  assign window_demand = 6'(window_count) + 6'(flight_count) + 6'(issue_count);

  assign memory_request = current_valid && window_demand <= 6'd16;
  assign memory_select = current_ptr[2];
  assign memory_address = current_ptr[10:3];
  assign issue = memory_request && memory_grant;
  assign current_ends = issue && issue_ptr == current_end;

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

  // window append below the occupied entries, then compaction
  logic [15:0]       extended_valid;
  logic [15:0][37:0] extended_entry;
  logic [15:0]       compact_valid;
  logic [15:0][37:0] compact_entry;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [4:0] offset;
      offset = 5'(i) - window_count;
      if (5'(i) < window_count) begin
        extended_valid[i] = window_valid[i];
        extended_entry[i][36:0] = window_entry[i][36:0];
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

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      compact_valid[i] = 1'b0;
      compact_entry[i] = '0;
      for (int s = 0; s <= 4; s++) begin
        if (i + s < 16) begin
          if (window_move[i+s][s]) begin
            compact_valid[i] = compact_valid[i] | extended_valid[i+s];
            compact_entry[i] = compact_entry[i] | extended_entry[i+s];
          end
        end
      end
    end
  end

  // new count from the arrivals and the number of slots dispatch took
  logic [4:0] count_after;

  always_comb begin
    logic [4:0] count_before;
    count_before = window_count + 5'(flight_count);
    count_after = '0;
    for (int m = 0; m <= 4; m++) begin
      if (window_taken[m]) begin
        count_after = count_after | (count_before - 5'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= '0;
      window_count <= '0;
    end else begin
      window_valid <= compact_valid;
      window_count <= count_after;
    end
  end

  always_ff @(posedge clk) begin
    window_entry <= compact_entry;
  end

  // register file slots still in use by this walker
  always_comb begin
    slot_reference = '0;
    for (int i = 0; i < 16; i++) begin
      if (window_valid[i]) begin
        slot_reference[window_entry[i][28:25]] = 1'b1;
      end
    end
    if (flight_valid) begin
      slot_reference[flight_slot] = 1'b1;
    end
  end

  always_comb begin
    slot_walked = slot_reference;
    if (current_valid) begin
      slot_walked[current_slot] = 1'b1;
    end
  end

  assign busy = current_valid || next_valid || flight_valid || window_count != '0;

endmodule
