module loader (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,
  input  logic              abort,
  input  logic              tile_end,

  input  logic              in_valid,
  input  logic [255:0]      in_data,
  input  logic              in_last,
  input  logic              in_user,
  output logic              in_ready,
  output logic              in_open,
  output logic              in_pace,

  output logic [3:0]        bank_write,
  output logic [6:0]        bank_address,
  output logic [3:0][63:0]  bank_data,
  output logic [1:0]        nonzero_write,
  output logic [1:0][7:0]   nonzero_address,
  output logic [1:0][127:0] nonzero_data,
  output logic [1:0]        table_write,
  output logic [1:0][7:0]   table_address,
  output logic [1:0][31:0]  table_data,
  output logic [3:0]        ready_valid,
  output logic [3:0][8:0]   ready_row,

  output logic              solve_start,
  output logic              reject,
  output logic [9:0]        rows,
  output logic              busy,
  output logic              header,
  output logic [9:0]        header_rows,
  output logic [11:0]       header_nnz,
  output logic              error,
  output logic [3:0]        error_code
);

  localparam logic [3:0] ROWS_ZERO     = 4'd1;
  localparam logic [3:0] ROWS_LIMIT    = 4'd2;
  localparam logic [3:0] NNZ_LIMIT     = 4'd3;
  localparam logic [3:0] ROW_RANGE     = 4'd4;
  localparam logic [3:0] COLUMN_ORDER  = 4'd5;
  localparam logic [3:0] COLUMN_LENGTH = 4'd6;
  localparam logic [3:0] LAST_EARLY    = 4'd7;
  localparam logic [3:0] LAST_LATE     = 4'd8;
  localparam logic [3:0] HEADER_INSIDE = 4'd9;
  localparam logic [3:0] BAD_SLOT      = 4'd10;
  localparam logic [3:0] ABORTED       = 4'd13;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    DRAIN,
    WAIT
  } phase_t;

  phase_t phase;

  // tile counters
  logic [11:0] nnz;
  logic [7:0]  row_left;
  logic [1:0]  row_tail;
  logic [8:0]  column_beats;
  logic [11:0] slot_left;
  logic [1:0]  pair;
  logic [9:0]  column;
  logic [9:0]  column_plus;
  logic [9:0]  column_left;
  logic [8:0]  current;
  logic [11:0] remaining;
  logic [11:0] count;
  logic [11:0] nonzero_left;
  logic [6:0]  row_beat;

  // nonzero words under assembly, one per memory
  logic [24:0] lane [2][4];

  logic row_phase;
  logic final_beat;
  logic [1:0] last_pair;
  logic at_last_pair;

  assign row_phase = row_left != '0;
  assign final_beat = !row_phase && column_beats == 9'd1;
  assign last_pair = final_beat ? 2'((slot_left[3:0] - 4'd1) >> 1) : 2'd3;
  assign at_last_pair = pair == last_pair;

  // stream handshake
  logic loading;
  logic taking;

  assign loading = phase == LOAD && in_valid && !abort;
  assign taking = loading && (row_phase || in_user || at_last_pair);

  always_comb begin
    case (phase)
      IDLE:    in_ready = in_valid && enable;
      LOAD:    in_ready = taking;
      DRAIN:   in_ready = in_valid;
      default: in_ready = 1'b0;
    endcase
  end

  assign in_open = (phase == IDLE && enable) || phase == LOAD || phase == DRAIN;

  // a column beat is accepted only when it can start at once, so the tlast beat never waits behind
  // another column beat
  always_comb begin
    if (phase != LOAD) begin
      in_pace = 1'b1;
    end else if (row_phase) begin
      in_pace = row_left != 8'd1;
    end else begin
      in_pace = 2'(pair + 2'd1) == last_pair;
    end
  end

  // header checks
  logic [15:0] header_row_field;
  logic [15:0] header_nnz_field;
  logic        header_taken;
  logic [3:0]  header_code;
  logic [11:0] header_slots;

  assign header_row_field = in_data[15:0];
  assign header_nnz_field = in_data[31:16];
  assign header_taken = phase == IDLE && in_valid && in_user && enable;
  assign header_slots = 12'(header_row_field[9:0]) + header_nnz_field[11:0];

  always_comb begin
    if (header_row_field == '0) begin
      header_code = ROWS_ZERO;
    end else if (header_row_field > 16'd512) begin
      header_code = ROWS_LIMIT;
    end else if (header_nnz_field > 16'd2048) begin
      header_code = NNZ_LIMIT;
    end else if (in_last) begin
      header_code = LAST_EARLY;
    end else begin
      header_code = '0;
    end
  end

  // column slots of this cycle, a before b
  logic [1:0]  kind_a;
  logic [1:0]  kind_b;
  logic [24:0] body_a;
  logic [24:0] body_b;
  logic        real_a;
  logic        real_b;

  assign kind_a = in_data[64*pair+30 +: 2];
  assign kind_b = in_data[64*pair+62 +: 2];
  assign body_a = in_data[64*pair +: 25];
  assign body_b = in_data[64*pair+32 +: 25];
  assign real_a = !final_beat || 4'({pair, 1'b0}) < slot_left[3:0];
  assign real_b = !final_beat || 4'({pair, 1'b1}) < slot_left[3:0];

  logic       head_a;
  logic       head_b;
  logic       nonzero_a;
  logic       nonzero_b;
  logic [8:0] index_a;
  logic [8:0] index_b;
  logic [11:0] length_a;
  logic [11:0] length_b;

  assign head_a = real_a && kind_a == 2'b10;
  assign head_b = real_b && kind_b == 2'b10;
  assign nonzero_a = real_a && kind_a == 2'b01;
  assign nonzero_b = real_b && kind_b == 2'b01;
  assign index_a = body_a[24:16];
  assign index_b = body_b[24:16];
  assign length_a = body_a[11:0];
  assign length_b = body_b[11:0];

  // state seen by slot b
  logic       remaining_zero;
  logic       remaining_one;
  logic       remaining_two;
  logic       done_zero;
  logic       done_one;
  logic       done_two;
  logic       full_zero;
  logic       full_one;
  logic       remaining_zero_a;
  logic       done_a;
  logic       full_a;
  logic [8:0] current_a;
  logic [9:0] expected_b;

  assign remaining_zero = remaining == 12'd0;
  assign remaining_one = remaining == 12'd1;
  assign remaining_two = remaining == 12'd2;
  assign done_zero = column_left == 10'd0;
  assign done_one = column_left == 10'd1;
  assign done_two = column_left == 10'd2;
  assign full_zero = nonzero_left == 12'd0;
  assign full_one = nonzero_left == 12'd1;

  always_comb begin
    if (head_a) begin
      remaining_zero_a = length_a == 12'd0;
      done_a = done_one;
      current_a = index_a;
      expected_b = column_plus;
    end else begin
      remaining_zero_a = nonzero_a ? remaining_one : remaining_zero;
      done_a = done_zero;
      current_a = current;
      expected_b = column;
    end
    full_a = nonzero_a ? full_one : full_zero;
  end

  // slot checks in stream order
  logic [3:0] code_a;
  logic [3:0] code_b;

  always_comb begin
    code_a = '0;
    if (real_a) begin
      if (kind_a == 2'b00 || kind_a == 2'b11) begin
        code_a = BAD_SLOT;
      end else if (head_a && !remaining_zero) begin
        code_a = COLUMN_LENGTH;
      end else if (head_a && (done_zero || 10'(index_a) != column)) begin
        code_a = COLUMN_ORDER;
      end else if (nonzero_a && remaining_zero) begin
        code_a = COLUMN_LENGTH;
      end else if (nonzero_a && (index_a <= current || 10'(index_a) >= rows)) begin
        code_a = ROW_RANGE;
      end else if (nonzero_a && full_zero) begin
        code_a = BAD_SLOT;
      end
    end
  end

  always_comb begin
    code_b = '0;
    if (real_b) begin
      if (kind_b == 2'b00 || kind_b == 2'b11) begin
        code_b = BAD_SLOT;
      end else if (head_b && !remaining_zero_a) begin
        code_b = COLUMN_LENGTH;
      end else if (head_b && (done_a || 10'(index_b) != expected_b)) begin
        code_b = COLUMN_ORDER;
      end else if (nonzero_b && remaining_zero_a) begin
        code_b = COLUMN_LENGTH;
      end else if (nonzero_b && (index_b <= current_a || 10'(index_b) >= rows)) begin
        code_b = ROW_RANGE;
      end else if (nonzero_b && full_a) begin
        code_b = BAD_SLOT;
      end
    end
  end

  // padding after the last slot of the tile
  logic pad_error;

  always_comb begin
    pad_error = 1'b0;
    for (int s = 0; s < 8; s++) begin
      if (4'(s) >= slot_left[3:0] && in_data[32*s+30 +: 2] != 2'b00) begin
        pad_error = 1'b1;
      end
    end
    pad_error = pad_error && final_beat;
  end

  // open column and column count after the pair
  logic remaining_zero_end;
  logic done_end;

  always_comb begin
    if (head_b) begin
      remaining_zero_end = length_b == 12'd0;
    end else if (head_a) begin
      remaining_zero_end = nonzero_b ? length_a == 12'd1 : length_a == 12'd0;
    end else begin
      case ({nonzero_a, nonzero_b})
        2'b00:   remaining_zero_end = remaining_zero;
        2'b11:   remaining_zero_end = remaining_two;
        default: remaining_zero_end = remaining_one;
      endcase
    end
    case ({head_a, head_b})
      2'b00:   done_end = done_zero;
      2'b11:   done_end = done_two;
      default: done_end = done_one;
    endcase
  end

  // outcome of a loading cycle
  logic       column_cycle;
  logic       beat_done;
  logic [3:0] load_code;

  assign column_cycle = loading && !in_user && !row_phase;
  assign beat_done = row_phase || at_last_pair;

  always_comb begin
    load_code = '0;
    if (in_user) begin
      load_code = HEADER_INSIDE;
    end else if (code_a != '0 && !row_phase) begin
      load_code = code_a;
    end else if (code_b != '0 && !row_phase) begin
      load_code = code_b;
    end else if (beat_done) begin
      if (pad_error) begin
        load_code = BAD_SLOT;
      end else if (final_beat && !remaining_zero_end) begin
        load_code = COLUMN_LENGTH;
      end else if (final_beat && !done_end) begin
        load_code = COLUMN_ORDER;
      end else if (in_last && !final_beat) begin
        load_code = LAST_EARLY;
      end else if (!in_last && final_beat) begin
        load_code = LAST_LATE;
      end
    end
  end

  logic clean_a;
  logic clean_b;
  logic accepted;

  assign clean_a = column_cycle && code_a == '0;
  assign clean_b = clean_a && code_b == '0;
  assign accepted = loading && final_beat && at_last_pair && load_code == '0;

  // phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      reject <= 1'b0;
      solve_start <= 1'b0;
    end else begin
      reject <= 1'b0;
      solve_start <= 1'b0;
      case (phase)
        IDLE: begin
          if (header_taken) begin
            if (header_code == '0) begin
              phase <= LOAD;
            end else if (in_last) begin
              phase <= WAIT;
              reject <= 1'b1;
            end else begin
              phase <= DRAIN;
            end
          end
        end
        LOAD: begin
          if (abort) begin
            phase <= DRAIN;
          end else if (loading && load_code != '0) begin
            if (taking && in_last) begin
              phase <= WAIT;
              reject <= 1'b1;
            end else begin
              phase <= DRAIN;
            end
          end else if (accepted) begin
            phase <= WAIT;
            solve_start <= 1'b1;
          end
        end
        DRAIN: begin
          if (in_valid && in_last) begin
            phase <= WAIT;
            reject <= 1'b1;
          end
        end
        default: begin
          if (tile_end) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = phase != IDLE;

  // header and error reports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header <= 1'b0;
      error <= 1'b0;
      error_code <= '0;
    end else begin
      header <= header_taken && (header_code == '0 || header_code == LAST_EARLY);
      error <= 1'b0;
      if (header_taken && header_code != '0) begin
        error <= 1'b1;
        error_code <= header_code;
      end else if (phase == LOAD && abort) begin
        error <= 1'b1;
        error_code <= ABORTED;
      end else if (loading && load_code != '0) begin
        error <= 1'b1;
        error_code <= load_code;
      end
    end
  end

  // counter updates
  always_ff @(posedge clk) begin
    if (header_taken) begin
      rows <= header_row_field[9:0];
      nnz <= header_nnz_field[11:0];
      row_left <= 8'((header_row_field[9:0] + 10'd3) >> 2);
      row_tail <= 2'(header_row_field[1:0] - 2'd1);
      column_beats <= 9'((header_slots + 12'd7) >> 3);
      slot_left <= header_slots;
      pair <= '0;
      column <= '0;
      column_plus <= 10'd1;
      column_left <= header_row_field[9:0];
      current <= '0;
      remaining <= '0;
      count <= '0;
      nonzero_left <= header_nnz_field[11:0];
      row_beat <= '0;
    end else begin
      if (loading && row_phase && !in_user) begin
        row_left <= row_left - 8'd1;
        row_beat <= row_beat + 7'd1;
      end
      if (column_cycle) begin
        pair <= at_last_pair ? 2'd0 : pair + 2'd1;
        if (at_last_pair) begin
          column_beats <= column_beats - 9'd1;
          slot_left <= slot_left - 12'd8;
        end
        column <= column + 10'(head_a) + 10'(head_b);
        column_plus <= column_plus + 10'(head_a) + 10'(head_b);
        column_left <= column_left - 10'(head_a) - 10'(head_b);
        count <= count + 12'(nonzero_a) + 12'(nonzero_b);
        nonzero_left <= nonzero_left - 12'(nonzero_a) - 12'(nonzero_b);
        if (head_b) begin
          current <= index_b;
        end else if (head_a) begin
          current <= index_a;
        end
        if (head_b) begin
          remaining <= length_b;
        end else if (head_a) begin
          remaining <= length_a - 12'(nonzero_b);
        end else begin
          remaining <= remaining - 12'(nonzero_a) - 12'(nonzero_b);
        end
      end
    end
  end

  // row records
  logic row_cycle;

  assign row_cycle = loading && row_phase && !in_user && !in_last;

  always_ff @(posedge clk) begin
    bank_address <= row_beat;
    for (int k = 0; k < 4; k++) begin
      bank_data[k] <= {7'd0, in_data[64*k +: 57]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write <= '0;
      ready_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        bank_write[k] <= row_cycle && (row_left != 8'd1 || 2'(k) <= row_tail);
        ready_valid[k] <= row_cycle && (row_left != 8'd1 || 2'(k) <= row_tail)
                       && in_data[64*k+48 +: 9] == '0;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ready_row[k] = {bank_address, 2'(k)};
    end
  end

  // column table writes
  logic [11:0] start_b;

  assign start_b = count + 12'(nonzero_a);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        table_write[t] <= (clean_a && head_a && index_a[0] == 1'(t))
                       || (clean_b && head_b && index_b[0] == 1'(t));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (head_a && index_a[0] == 1'(t)) begin
        table_address[t] <= index_a[8:1];
        table_data[t] <= {4'd0, length_a, 4'd0, count};
      end else begin
        table_address[t] <= index_b[8:1];
        table_data[t] <= {4'd0, length_b, 4'd0, start_b};
      end
    end
  end

  // nonzero word assembly
  logic       store_a;
  logic       store_b;
  logic [2:0] count_end;
  logic [1:0] word_start;
  logic [1:0] word_full;
  logic       tail_word;

  // lanes are filled before the checks resolve, and only the memory write waits for them
  assign store_a = column_cycle && nonzero_a;
  assign store_b = column_cycle && nonzero_b;
  assign count_end = count[2:0] + 3'(nonzero_a) + 3'(nonzero_b);
  assign tail_word = accepted && count_end[1:0] != 2'd0;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      word_start[m] = (store_a && count[2:0] == 3'(4*m))
                   || (store_b && start_b[2:0] == 3'(4*m));
      word_full[m] = (clean_a && nonzero_a && count[2:0] == 3'(4*m+3))
                  || (clean_b && nonzero_b && start_b[2:0] == 3'(4*m+3));
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      for (int l = 0; l < 4; l++) begin
        if (store_a && count[2:0] == 3'(4*m+l)) begin
          lane[m][l] <= body_a;
        end else if (store_b && start_b[2:0] == 3'(4*m+l)) begin
          lane[m][l] <= body_b;
        end else if (word_start[m] && l != 0) begin
          lane[m][l] <= '0;
        end
      end
      if (store_a && count[2:0] == 3'(4*m)) begin
        nonzero_address[m] <= count[10:3];
      end else if (store_b && start_b[2:0] == 3'(4*m)) begin
        nonzero_address[m] <= start_b[10:3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonzero_write <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        nonzero_write[m] <= word_full[m] || (tail_word && count_end[2] == 1'(m));
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_word
    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign nonzero_data[m][32*l +: 32] = {7'd0, lane[m][l]};
    end
  end

  assign header_rows = rows;
  assign header_nnz = nnz;

endmodule
