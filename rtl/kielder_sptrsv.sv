module kielder_sptrsv #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic [255:0] mat_tdata,
  input  logic         mat_tvalid,
  input  logic         mat_tlast,
  input  logic         mat_tuser,
  output logic         mat_tready,

  output logic [255:0] sol_tdata,
  output logic         sol_tvalid,
  output logic         sol_tlast,
  input  logic         sol_tready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst_sync_n;
  logic hrst_sync_n;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_sync_n (core_rst_sync_n)
  );

  reset_sync u_fabric_reset (
    .clk        (hclk),
    .rst_n      (hresetn),
    .rst_sync_n (hrst_sync_n)
  );

  // solve clock, frozen by the output stall
  logic stall;
  logic gclk;

  clock_gate u_solve_gate (
    .clk     (core_clk),
    .en      (~stall),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // registers and events
  logic       enable;
  logic       abort;
  logic       flush;
  logic       solving;
  logic [7:0] stamp;
  logic       finish;
  logic       no_progress;
  logic       tile_end;
  logic       header;
  logic [9:0] header_rows;
  logic [11:0] header_nnz;
  logic       load_error;
  logic [3:0] load_error_code;
  logic       load_busy;
  logic [LANES-1:0] lane_underflow;
  logic [LANES-1:0] lane_writeback;
  logic       solve_error;
  logic [3:0] solve_error_code;
  logic [2:0] update_count;

  always_comb begin
    update_count = '0;
    for (int k = 0; k < LANES; k++) begin
      update_count = update_count + 3'(lane_writeback[k]);
    end
  end

  always_comb begin
    solve_error = 1'b1;
    if (finish) begin
      solve_error_code = 4'd11;
      solve_error = no_progress;
    end else if (flush) begin
      solve_error_code = 4'd13;
    end else begin
      solve_error_code = 4'd12;
      solve_error = lane_underflow != '0;
    end
    solve_error = solve_error && !stall;
  end

  ahb_regs #(
    .LANES (LANES)
  ) u_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hrst_n           (hrst_sync_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr[11:2]),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .enable           (enable),
    .abort            (abort),
    .busy             (load_busy || solving),
    .solving          (solving),
    .solve_cycle      (solving && !stall),
    .header           (header),
    .header_rows      (header_rows),
    .header_nnz       (header_nnz),
    .load_error       (load_error),
    .load_error_code  (load_error_code),
    .solve_error      (solve_error),
    .solve_error_code (solve_error_code),
    .updates          (stall ? 3'd0 : update_count),
    .tile_end         (tile_end)
  );

  // matrix stream and loader
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic         in_last;
  logic         in_user;
  logic         in_open;
  logic         in_pace;

  axis_in u_axis_in (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .mat_tdata  (mat_tdata),
    .mat_tvalid (mat_tvalid),
    .mat_tlast  (mat_tlast),
    .mat_tuser  (mat_tuser),
    .mat_tready (mat_tready),
    .out_valid  (in_valid),
    .out_ready  (in_ready),
    .out_data   (in_data),
    .out_last   (in_last),
    .out_user   (in_user),
    .out_open   (in_open),
    .out_pace   (in_pace)
  );

  logic [3:0]       load_bank_write;
  logic [6:0]       load_bank_address;
  logic [3:0][63:0] load_bank_data;
  logic [1:0]        load_nonzero_write;
  logic [1:0][7:0]   load_nonzero_address;
  logic [1:0][127:0] load_nonzero_data;
  logic [1:0]        load_table_write;
  logic [1:0][7:0]   load_table_address;
  logic [1:0][31:0]  load_table_data;
  logic [3:0]       load_ready;
  logic [3:0][8:0]  load_ready_row;
  logic             solve_start;
  logic             reject;
  logic [9:0]       rows;

  loader u_loader (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .enable         (enable),
    .abort          (abort),
    .tile_end       (tile_end),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_last        (in_last),
    .in_user        (in_user),
    .in_open        (in_open),
    .in_pace        (in_pace),
    .bank_write     (load_bank_write),
    .bank_address   (load_bank_address),
    .bank_data      (load_bank_data),
    .nonzero_write  (load_nonzero_write),
    .nonzero_address(load_nonzero_address),
    .nonzero_data   (load_nonzero_data),
    .table_write    (load_table_write),
    .table_address  (load_table_address),
    .table_data     (load_table_data),
    .ready_valid    (load_ready),
    .ready_row      (load_ready_row),
    .solve_start    (solve_start),
    .reject         (reject),
    .rows           (rows),
    .busy           (load_busy),
    .header         (header),
    .header_rows    (header_rows),
    .header_nnz     (header_nnz),
    .error          (load_error),
    .error_code     (load_error_code)
  );

  // solve phase and abort
  logic flush_held;
  logic solve_reset;

  // an abort in the solve_start cycle has left the loader's reach, so it flushes too; a rejected
  // tile clears the rows its records made ready during the load
  // an abort in the final cycle clears only empty solve units, and the tile keeps its final beat
  // and its own code. Leaving finish out of flush keeps it off the reset fan-out.
  assign flush = (abort && (solving || solve_start)) || flush_held;
  assign solve_reset = !core_rst_sync_n || flush || reject;

  // an abort that meets a stalled cycle waits for the next enabled edge
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      flush_held <= 1'b0;
    end else begin
      flush_held <= flush && stall;
    end
  end

  // age stamps count enabled solve cycles from zero in the first solve cycle
  always_ff @(posedge gclk) begin
    if (solve_reset || !solving) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 8'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (solve_reset) begin
      solving <= 1'b0;
    end else if (solve_start) begin
      solving <= 1'b1;
    end else if (finish) begin
      solving <= 1'b0;
    end
  end

  // column register file
  logic [LANES-1:0][3:0]  lane_slot;
  logic [LANES-1:0][31:0] lane_x;
  logic [1:0][3:0]        walk_slot;
  logic [1:0][11:0]       walk_ptr;
  logic [1:0][11:0]       walk_end;
  logic [1:0]             walk_last;
  logic [1:0]             entry_write;
  logic [1:0][3:0]        entry_slot;
  logic [1:0][31:0]       entry_x;
  logic [1:0][11:0]       entry_ptr;
  logic [1:0][11:0]       entry_end;
  logic [1:0]             entry_last;
  logic [1:0]             ptr_write;
  logic [1:0][3:0]        ptr_write_slot;
  logic [1:0][11:0]       ptr_write_value;
  logic [1:0]             ptr_write_last;
  logic [15:0]            slot_done;

  col_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk        (gclk),
    .lane_raddr (lane_slot),
    .lane_x     (lane_x),
    .walk_raddr (walk_slot),
    .walk_ptr   (walk_ptr),
    .walk_end   (walk_end),
    .walk_last  (walk_last),
    .sol_we     (entry_write),
    .sol_waddr  (entry_slot),
    .sol_x      (entry_x),
    .sol_ptr    (entry_ptr),
    .sol_end    (entry_end),
    .sol_last   (entry_last),
    .walk_we    (ptr_write),
    .walk_waddr (ptr_write_slot),
    .walk_wptr  (ptr_write_value),
    .walk_wlast (ptr_write_last),
    .done       (slot_done)
  );

  // walkers and nonzero memories
  logic [1:0]             pop_request;
  logic [1:0]             pop_grant;
  logic [1:0][3:0]        pop_slot;
  logic [1:0]             memory_request;
  logic [1:0]             memory_select;
  logic [1:0][7:0]        memory_address;
  logic [1:0]             memory_grant;
  logic [1:0][127:0]      nonzero_data;
  logic [1:0][15:0]       window_valid;
  logic [1:0][15:0][37:0] window_entry;
  logic [3:0][1:0]        hold_valid;
  logic [3:0][1:0][6:0]   hold_address;
  logic [1:0][15:0]       window_gone;
  logic [1:0][4:0]        window_taken;
  logic [1:0]             column_valid;
  logic [1:0][3:0]        column_slot;
  logic [1:0]             word_valid;
  logic [1:0][3:0]        word_slot;
  logic [1:0][15:0][3:0]  window_slot;
  logic [1:0]             walker_busy;

  assign memory_grant[0] = memory_request[0];
  assign memory_grant[1] = memory_request[1] && !(memory_request[0] && memory_select[0] == memory_select[1]);

  for (genvar w = 0; w < 2; w++) begin : g_walker
    walker u_walker (
      .clk             (gclk),
      .rst             (solve_reset),
      .pop_request     (pop_request[w]),
      .pop_grant       (pop_grant[w]),
      .pop_slot        (pop_slot[w]),
      .entry_slot      (walk_slot[w]),
      .entry_ptr       (walk_ptr[w]),
      .entry_end       (walk_end[w]),
      .entry_last      (walk_last[w]),
      .ptr_write       (ptr_write[w]),
      .ptr_write_slot  (ptr_write_slot[w]),
      .ptr_write_value (ptr_write_value[w]),
      .ptr_write_last  (ptr_write_last[w]),
      .memory_request  (memory_request[w]),
      .memory_select   (memory_select[w]),
      .memory_address  (memory_address[w]),
      .memory_grant    (memory_grant[w]),
      .memory_data     (nonzero_data),
      .window_valid    (window_valid[w]),
      .window_entry    (window_entry[w]),
      .window_gone     (window_gone[w]),
      .window_taken    (window_taken[w]),
      .stamp           (stamp),
      .hold_valid      (hold_valid),
      .hold_address    (hold_address),
      .current_valid   (column_valid[w]),
      .current_slot    (column_slot[w]),
      .flight_valid    (word_valid[w]),
      .flight_slot     (word_slot[w]),
      .busy            (walker_busy[w])
    );
  end

  logic [1:0]       nonzero_enable;
  logic [1:0]       nonzero_write;
  logic [1:0][7:0]  nonzero_address;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (solving) begin
        nonzero_write[m] = 1'b0;
        if (memory_grant[0] && memory_select[0] == 1'(m)) begin
          nonzero_enable[m] = 1'b1;
          nonzero_address[m] = memory_address[0];
        end else begin
          nonzero_enable[m] = memory_grant[1] && memory_select[1] == 1'(m);
          nonzero_address[m] = memory_address[1];
        end
      end else begin
        nonzero_write[m] = load_nonzero_write[m];
        nonzero_enable[m] = load_nonzero_write[m];
        nonzero_address[m] = load_nonzero_address[m];
      end
    end
  end

  sram_256x128 u_nzmem0 (
    .clk   (gclk),
    .ce    (nonzero_enable[0]),
    .we    (nonzero_write[0]),
    .addr  (nonzero_address[0]),
    .wdata (load_nonzero_data[0]),
    .rdata (nonzero_data[0])
  );

  sram_256x128 u_nzmem1 (
    .clk   (gclk),
    .ce    (nonzero_enable[1]),
    .we    (nonzero_write[1]),
    .addr  (nonzero_address[1]),
    .wdata (load_nonzero_data[1]),
    .rdata (nonzero_data[1])
  );

  // dispatch, crossbar and update lanes
  logic [3:0]             bank_blocked;
  logic [LANES-1:0]       issue_valid;
  logic [LANES-1:0][28:0] issue_entry;
  logic [3:0]             update_read;
  logic [3:0][6:0]        update_read_address;
  logic [3:0][63:0]       bank_read_data;
  logic [LANES-1:0][1:0]  operand_bank;
  logic [LANES-1:0][63:0] operand;
  logic [LANES-1:0]       writeback_valid;
  logic [LANES-1:0][8:0]  writeback_row;
  logic [LANES-1:0][63:0] writeback_data;
  logic [3:0]             update_write;
  logic [3:0][6:0]        update_write_address;
  logic [3:0][63:0]       update_write_data;
  logic [LANES-1:0]       lane_reading;
  logic [LANES-1:0]       lane_ready;
  logic [LANES-1:0][8:0]  lane_ready_row;
  logic [LANES-1:0]       lane_busy;

  dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk             (gclk),
    .rst             (solve_reset),
    .window_valid    (window_valid),
    .window_entry    (window_entry),
    .window_gone     (window_gone),
    .window_taken    (window_taken),
    .bank_blocked    (bank_blocked),
    .issue_valid     (issue_valid),
    .issue_entry     (issue_entry),
    .read_enable     (update_read),
    .read_address    (update_read_address),
    .hold_valid      (hold_valid),
    .hold_address    (hold_address),
    .read_data       (bank_read_data),
    .operand_bank    (operand_bank),
    .operand         (operand),
    .writeback_valid (writeback_valid),
    .writeback_row   (writeback_row),
    .writeback_data  (writeback_data),
    .write_enable    (update_write),
    .write_address   (update_write_address),
    .write_data      (update_write_data)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_update
    update_lane u_lane (
      .clk             (gclk),
      .rst             (solve_reset),
      .issue_valid     (issue_valid[k]),
      .issue_entry     (issue_entry[k]),
      .read_valid      (lane_reading[k]),
      .read_slot       (lane_slot[k]),
      .read_x          (lane_x[k]),
      .operand_bank    (operand_bank[k]),
      .operand         (operand[k]),
      .writeback_valid (writeback_valid[k]),
      .writeback_row   (writeback_row[k]),
      .writeback_data  (writeback_data[k]),
      .ready_valid     (lane_ready[k]),
      .ready_row       (lane_ready_row[k]),
      .underflow       (lane_underflow[k]),
      .busy            (lane_busy[k])
    );
  end

  assign lane_writeback = writeback_valid;

  // ready path and slot allocation
  logic             queue_write;
  logic [6:0]       queue_write_address;
  logic [63:0]      queue_write_data;
  logic             queue_read;
  logic [6:0]       queue_read_address;
  logic [63:0]      queue_read_data;
  logic [1:0]       start_valid;
  logic [1:0][8:0]  start_row;
  logic [1:0][2:0]  reserved;
  logic [1:0]       solve_busy;
  logic [1:0]       pair_valid;
  logic [1:0][8:0]  pair_row;
  logic [1:0][31:0] pair_x;
  logic [1:0]       allocate;
  logic [1:0][3:0]  allocate_slot;
  logic [1:0]       push;
  logic [1:0][3:0]  push_slot;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int e = 0; e < 16; e++) begin
        window_slot[w][e] = window_entry[w][e][28:25];
      end
    end
  end

  ready_queue #(
    .LANES (LANES)
  ) u_ready (
    .clk                 (gclk),
    .rst                 (solve_reset),
    .solving             (solving),
    .rows                (rows),
    .lane_ready          (lane_ready),
    .lane_ready_row      (lane_ready_row),
    .load_ready          (load_ready),
    .load_ready_row      (load_ready_row),
    .queue_write         (queue_write),
    .queue_write_address (queue_write_address),
    .queue_write_data    (queue_write_data),
    .queue_read          (queue_read),
    .queue_read_address  (queue_read_address),
    .queue_read_data     (queue_read_data),
    .start_valid         (start_valid),
    .start_row           (start_row),
    .reserved            (reserved),
    .solve_busy          (solve_busy),
    .solved              (pair_valid),
    .allocate            (allocate),
    .allocate_slot       (allocate_slot),
    .push                (push),
    .push_slot           (push_slot),
    .written             (entry_write),
    .written_slot        (entry_slot),
    .slot_done           (slot_done),
    .window_valid        (window_valid),
    .window_slot         (window_slot),
    .word_valid          (word_valid),
    .word_slot           (word_slot),
    .column_valid        (column_valid),
    .column_slot         (column_slot),
    .lane_reading        (lane_reading),
    .lane_slot           (lane_slot),
    .pop_request         (pop_request),
    .pop_grant           (pop_grant),
    .pop_slot            (pop_slot),
    .upstream_busy       ((|lane_busy) || (|walker_busy)),
    .finish              (finish),
    .no_progress         (no_progress)
  );

  sram_1r1w_128x64 u_ready_queue (
    .clk   (gclk),
    .ren   (queue_read),
    .raddr (queue_read_address),
    .rdata (queue_read_data),
    .wen   (queue_write),
    .waddr (queue_write_address),
    .wdata (queue_write_data)
  );

  // solve lanes and column tables
  logic [1:0]       announce_valid;
  logic [1:0][1:0]  announce_bank;
  logic [1:0]       solve_read;
  logic [1:0][1:0]  solve_read_bank;
  logic [1:0][6:0]  solve_read_address;
  logic [1:0][7:0]  solve_table_address;
  logic [1:0][31:0] table_read_data;

  for (genvar s = 0; s < 2; s++) begin : g_solve
    solve_lane u_lane (
      .clk            (gclk),
      .rst            (solve_reset),
      .start_valid    (start_valid[s]),
      .start_row      (start_row[s]),
      .announce_valid (announce_valid[s]),
      .announce_bank  (announce_bank[s]),
      .read_valid     (solve_read[s]),
      .read_bank      (solve_read_bank[s]),
      .read_address   (solve_read_address[s]),
      .table_address  (solve_table_address[s]),
      .bank_data      (bank_read_data),
      .table_data     (table_read_data[s]),
      .reserved       (reserved[s]),
      .busy           (solve_busy[s]),
      .allocate       (allocate[s]),
      .allocate_slot  (allocate_slot[s]),
      .push           (push[s]),
      .push_slot      (push_slot[s]),
      .entry_write    (entry_write[s]),
      .entry_slot     (entry_slot[s]),
      .entry_x        (entry_x[s]),
      .entry_ptr      (entry_ptr[s]),
      .entry_end      (entry_end[s]),
      .entry_last     (entry_last[s]),
      .pair_valid     (pair_valid[s]),
      .pair_row       (pair_row[s]),
      .pair_x         (pair_x[s])
    );
  end

  always_comb begin
    bank_blocked = '0;
    for (int s = 0; s < 2; s++) begin
      if (announce_valid[s]) begin
        bank_blocked[announce_bank[s]] = 1'b1;
      end
    end
  end

  logic [1:0]      table_enable;
  logic [1:0]      table_write;
  logic [1:0][7:0] table_address;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      if (solving) begin
        table_write[t] = 1'b0;
        table_enable[t] = solve_read[t];
        table_address[t] = solve_table_address[t];
      end else begin
        table_write[t] = load_table_write[t];
        table_enable[t] = load_table_write[t];
        table_address[t] = load_table_address[t];
      end
    end
  end

  sram_256x32 u_coltab0 (
    .clk   (gclk),
    .ce    (table_enable[0]),
    .we    (table_write[0]),
    .addr  (table_address[0]),
    .wdata (load_table_data[0]),
    .rdata (table_read_data[0])
  );

  sram_256x32 u_coltab1 (
    .clk   (gclk),
    .ce    (table_enable[1]),
    .we    (table_write[1]),
    .addr  (table_address[1]),
    .wdata (load_table_data[1]),
    .rdata (table_read_data[1])
  );

  // row-state banks, shared by loader, update lanes and solve lanes
  logic [3:0]       bank_read;
  logic [3:0][6:0]  bank_read_address;
  logic [3:0]       bank_write;
  logic [3:0][6:0]  bank_write_address;
  logic [3:0][63:0] bank_write_data;
  logic [3:0]       solve_bank_read;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      solve_bank_read[b] = solve_read[b % 2] && solve_read_bank[b % 2] == 2'(b);
      bank_read[b] = solve_bank_read[b] || update_read[b];
      bank_read_address[b] = solve_bank_read[b] ? solve_read_address[b % 2] : update_read_address[b];
      if (solving) begin
        bank_write[b] = update_write[b];
        bank_write_address[b] = update_write_address[b];
        bank_write_data[b] = update_write_data[b];
      end else begin
        bank_write[b] = load_bank_write[b];
        bank_write_address[b] = load_bank_address;
        bank_write_data[b] = load_bank_data[b];
      end
    end
  end

  sram_1r1w_128x64 u_rowstate_bank0 (
    .clk   (gclk),
    .ren   (bank_read[0]),
    .raddr (bank_read_address[0]),
    .rdata (bank_read_data[0]),
    .wen   (bank_write[0]),
    .waddr (bank_write_address[0]),
    .wdata (bank_write_data[0])
  );

  sram_1r1w_128x64 u_rowstate_bank1 (
    .clk   (gclk),
    .ren   (bank_read[1]),
    .raddr (bank_read_address[1]),
    .rdata (bank_read_data[1]),
    .wen   (bank_write[1]),
    .waddr (bank_write_address[1]),
    .wdata (bank_write_data[1])
  );

  sram_1r1w_128x64 u_rowstate_bank2 (
    .clk   (gclk),
    .ren   (bank_read[2]),
    .raddr (bank_read_address[2]),
    .rdata (bank_read_data[2]),
    .wen   (bank_write[2]),
    .waddr (bank_write_address[2]),
    .wdata (bank_write_data[2])
  );

  sram_1r1w_128x64 u_rowstate_bank3 (
    .clk   (gclk),
    .ren   (bank_read[3]),
    .raddr (bank_read_address[3]),
    .rdata (bank_read_data[3]),
    .wen   (bank_write[3]),
    .waddr (bank_write_address[3]),
    .wdata (bank_write_data[3])
  );

  // solution stream
  axis_out u_axis_out (
    .clk        (core_clk),
    .gclk       (gclk),
    .rst_n      (core_rst_sync_n),
    .flush      (flush && !finish),
    .pair_valid (pair_valid),
    .pair_row   (pair_row),
    .pair_x     (pair_x),
    .final_push (finish || flush || reject),
    .stall      (stall),
    .tile_end   (tile_end),
    .sol_tdata  (sol_tdata),
    .sol_tvalid (sol_tvalid),
    .sol_tlast  (sol_tlast),
    .sol_tready (sol_tready)
  );

  // read and write port rules
  always_ff @(posedge gclk) begin
    if (core_rst_sync_n) begin
      for (int b = 0; b < 4; b++) begin
        assert (!(solve_bank_read[b] && update_read[b]));
      end
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < LANES; k++) begin
          assert (!(entry_write[s] && lane_reading[k] && entry_slot[s] == lane_slot[k]));
        end
      end
    end
  end

endmodule
