module dispatch #(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic [1:0][15:0]          window_valid,
  input  logic [1:0][15:0][37:0]    window_entry,
  output logic [1:0][15:0]          window_gone,
  output logic [1:0][4:0]           window_taken,

  input  logic [3:0]                bank_blocked,

  output logic [LANES-1:0]          issue_valid,
  output logic [LANES-1:0][28:0]    issue_entry,

  output logic [3:0]                read_enable,
  output logic [3:0][6:0]           read_address,
  output logic [3:0][1:0]           hold_valid,
  output logic [3:0][1:0][6:0]      hold_address,

  input  logic [3:0][63:0]          read_data,
  input  logic [LANES-1:0][1:0]     operand_bank,
  output logic [LANES-1:0][63:0]    operand,

  input  logic [LANES-1:0]          writeback_valid,
  input  logic [LANES-1:0][8:0]     writeback_row,
  input  logic [LANES-1:0][63:0]    writeback_data,
  output logic [3:0]                write_enable,
  output logic [3:0][6:0]           write_address,
  output logic [3:0][63:0]          write_data
);

  // per-bank copies of the rows in d1, d2 and d3
  logic [3:0][2:0]      stage_valid;
  logic [3:0][2:0][6:0] stage_address;

  logic [3:0]           last_valid;
  logic [3:0][6:0]      last_address;
  logic [3:0][63:0]     last_data;

  logic [1:0][15:0]         held;
  logic [1:0][3:0][15:0]    eligible;
  logic [1:0][3:0][16:0]    earlier;
  logic [1:0][3:0][15:0]    first;
  logic [1:0][3:0]          found;
  logic [1:0][3:0][26:0]    data;
  logic [1:0][3:0][7:0]     stamp;
  logic [3:0]               second;
  logic [3:0]               winning;
  logic [3:0]               selected;
  logic [3:0][2:0]          rank;
  logic [3:0][28:0]         winner;

  // hazard hold, compared within the candidate's own bank; the walkers matched each entry against
  // d1 and d2 a cycle ago (entry bit 37), so only d1 is compared here
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int e = 0; e < 16; e++) begin
        logic [1:0] bank;
        bank = window_entry[w][e][1:0];
        held[w][e] = window_entry[w][e][37];
        if (stage_valid[bank][0] && stage_address[bank][0] == window_entry[w][e][8:2]) begin
          held[w][e] = 1'b1;
        end
        for (int b = 0; b < 4; b++) begin
          eligible[w][b][e] = window_valid[w][e] && bank == 2'(b) && !held[w][e];
        end
      end
    end
  end

  // first eligible entry of each walker per bank; earlier[w][b][e] marks one ahead of entry e
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int b = 0; b < 4; b++) begin
        logic [15:0] prefix;
        prefix = eligible[w][b];
        for (int d = 0; d < 4; d++) begin
          for (int e = 15; e >= 0; e--) begin
            if (((e >> d) & 1) == 1) begin
              prefix[e] = prefix[e] | prefix[((e >> d) << d) - 1];
            end
          end
        end
        earlier[w][b] = {prefix, 1'b0};
        found[w][b] = prefix[15];
        for (int e = 0; e < 16; e++) begin
          first[w][b][e] = eligible[w][b][e] && !earlier[w][b][e];
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int b = 0; b < 4; b++) begin
        data[w][b] = '0;
        for (int e = 0; e < 16; e++) begin
          data[w][b] = data[w][b] | ({27{first[w][b][e]}} & {window_entry[w][e][28:9], window_entry[w][e][8:2]});
        end
      end
    end
  end

  // stamps by a priority tree, which gets ahead of the one-hot select for the age compare
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int b = 0; b < 4; b++) begin
        logic [15:0]      node_valid;
        logic [15:0][7:0] node_stamp;
        for (int e = 0; e < 16; e++) begin
          node_valid[e] = eligible[w][b][e];
          node_stamp[e] = window_entry[w][e][36:29];
        end
        for (int width = 8; width >= 1; width = width / 2) begin
          for (int j = 0; j < width; j++) begin
            node_stamp[j] = node_valid[2*j] ? node_stamp[2*j] : node_stamp[2*j+1];
            node_valid[j] = node_valid[2*j] || node_valid[2*j+1];
          end
        end
        stamp[w][b] = node_stamp[0];
      end
    end
  end

  // age across the walkers: walker 1 wins a bank when its candidate is 1 to 127 cycles older
  // a blocked bank drops out only here, since it blocks every candidate of that bank alike
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [7:0] lead;
      lead = stamp[0][b] - stamp[1][b];
      second[b] = found[1][b] && (!found[0][b] || (lead != '0 && !lead[7]));
      winning[b] = (found[0][b] || found[1][b]) && !bank_blocked[b];
      winner[b] = {second[b] ? data[1][b] : data[0][b], 2'(b)};
    end
  end

  // lane assignment in bank order
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rank[b] = '0;
      for (int c = 0; c < b; c++) begin
        rank[b] = rank[b] + 3'(winning[c]);
      end
      selected[b] = winning[b] && rank[b] < 3'(LANES);
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      issue_valid[k] = 1'b0;
      issue_entry[k] = '0;
      for (int b = 0; b < 4; b++) begin
        if (selected[b] && rank[b] == 3'(k)) begin
          issue_valid[k] = 1'b1;
          issue_entry[k] = winner[b];
        end
      end
    end
  end

  // Window removal. The walkers close last cycle's holes while this cycle's selection settles, so
  // each taken entry is reported at the position that it moves to. The move of each entry repeats
  // the walker's own from the valid bits, which keeps the late selection inside this module.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [3:0]       won;
      logic [2:0]       count;
      logic [2:0]       holes;
      logic [15:0]      take;
      logic [15:0][4:0] move;
      for (int b = 0; b < 4; b++) begin
        won[b] = selected[b] && (second[b] == (w == 1));
      end
      holes = '0;
      for (int e = 0; e < 16; e++) begin
        take[e] = 1'b0;
        for (int b = 0; b < 4; b++) begin
          take[e] = take[e] | (first[w][b][e] & won[b]);
        end
        for (int m = 0; m <= 4; m++) begin
          move[e][m] = window_valid[w][e] && holes == 3'(m);
        end
        holes = holes + 3'(!window_valid[w][e] && holes != 3'd7);
      end
      for (int i = 0; i < 16; i++) begin
        window_gone[w][i] = 1'b0;
        for (int m = 0; m <= 4; m++) begin
          if (i + m < 16) begin
            window_gone[w][i] = window_gone[w][i] | (move[i+m][m] & take[i+m]);
          end
        end
      end
      count = 3'(won[0]) + 3'(won[1]) + 3'(won[2]) + 3'(won[3]);
      for (int m = 0; m <= 4; m++) begin
        window_taken[w][m] = count == 3'(m);
      end
    end
  end

  // bank view of d1 to d3
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        stage_valid[b] <= {stage_valid[b][1:0], selected[b]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      stage_address[b] <= {stage_address[b][1:0], winner[b][8:2]};
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_enable[b] = stage_valid[b][0];
      read_address[b] = stage_address[b][0];
      hold_valid[b] = stage_valid[b][1:0];
      hold_address[b] = stage_address[b][1:0];
    end
  end

  // write-back crossbar
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_enable[b] = 1'b0;
      write_address[b] = '0;
      write_data[b] = '0;
      for (int k = 0; k < LANES; k++) begin
        if (writeback_valid[k] && writeback_row[k][1:0] == 2'(b)) begin
          write_enable[b] = 1'b1;
          write_address[b] = writeback_row[k][8:2];
          write_data[b] = writeback_data[k];
        end
      end
    end
  end

  // the write that landed on each bank in the previous cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= '0;
    end else begin
      last_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    last_address <= write_address;
    last_data <= write_data;
  end

  // operand forwarding, newest write first
  logic [3:0][63:0] forward;

  // the whole word is forwarded, so a read that meets a write never uses the macro's output
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (write_enable[b] && write_address[b] == stage_address[b][1]) begin
        forward[b] = write_data[b];
      end else if (last_valid[b] && last_address[b] == stage_address[b][1]) begin
        forward[b] = last_data[b];
      end else begin
        forward[b] = read_data[b];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      operand[k] = forward[operand_bank[k]];
    end
  end

  // one update per bank and stage
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 4; b++) begin
        for (int k = 0; k < LANES; k++) begin
          for (int m = k + 1; m < LANES; m++) begin
            assert (!(writeback_valid[k] && writeback_valid[m] && writeback_row[k][1:0] == writeback_row[m][1:0]));
          end
        end
      end
    end
  end

endmodule
