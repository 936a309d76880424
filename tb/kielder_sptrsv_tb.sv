module kielder_sptrsv_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_TILES = 512;
  localparam int ROWS_MAX = 512;
  localparam int STREAM_WATCHDOG = 20000;
  localparam int TILE_TIMEOUT = 40000;
  localparam int POLL_READS = 48;
  localparam int NO_LIMIT = 32'h7FFF_FFFF;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_EVENT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_ERROR = 12'h010;
  localparam logic [11:0] REG_TILE = 12'h014;
  localparam logic [11:0] REG_SOLVE_CYCLES = 12'h018;
  localparam logic [11:0] REG_UPDATES = 12'h01C;
  localparam logic [11:0] REG_TILES = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h4B53_0104;
  localparam logic [31:0] ALL = 32'hFFFF_FFFF;
  localparam logic [31:0] EVENT_ABORT = 32'h1;
  localparam logic [31:0] EVENT_CLEAR_ERROR = 32'h2;
  localparam logic [31:0] EVENT_CLEAR_COUNTERS = 32'h4;
  localparam logic [31:0] STATUS_CORE_IN_RESET = 32'h01;
  localparam logic [31:0] STATUS_BUSY = 32'h02;
  localparam logic [31:0] STATUS_SOLVING = 32'h04;
  localparam logic [31:0] STATUS_CORE_RESET_SEEN = 32'h08;
  localparam logic [31:0] STATUS_PENDING = 32'h70;

  localparam int KIND_RECORD = 0;
  localparam int KIND_ABORTED_SOLVE = 1;
  localparam int KIND_ABORTED_OR_RECORD = 2;

  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_TOGGLE = 2;
  localparam int SINK_LOW = 3;

  // run options
  string test_name = "workload";
  string case_name = "";
  string run_name = "";
  int seed = 1;
  real core_period = 1.25;
  real hclk_period = 2.5;
  real hclk_offset = 0.37;
  bit clocks_on = 1'b0;
  bit started = 1'b0;
  bit finishing = 1'b0;
  int mismatches = 0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  int reset_epoch = 0;

  initial begin : core_clock
    wait (clocks_on);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin : fabric_clock
    wait (clocks_on);
    #(hclk_offset);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // design
  logic [255:0] mat_tdata = '0;
  logic mat_tvalid = 1'b0;
  logic mat_tlast = 1'b0;
  logic mat_tuser = 1'b0;
  wire mat_tready;
  wire [255:0] sol_tdata;
  wire sol_tvalid;
  wire sol_tlast;
  logic sol_tready = 1'b0;
  wire ahb_hsel;
  wire ahb_hwrite;
  wire ahb_hready;
  wire [11:0] ahb_haddr;
  wire [1:0] ahb_htrans;
  wire [2:0] ahb_hsize;
  wire [31:0] ahb_hwdata;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  kielder_sptrsv dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .mat_tdata(mat_tdata),
    .mat_tvalid(mat_tvalid),
    .mat_tlast(mat_tlast),
    .mat_tuser(mat_tuser),
    .mat_tready(mat_tready),
    .sol_tdata(sol_tdata),
    .sol_tvalid(sol_tvalid),
    .sol_tlast(sol_tlast),
    .sol_tready(sol_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hready(ahb_hready),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // verdict
  function automatic void mismatch(input string text);
    mismatches++;
    if (mismatches <= 10)
      $display("MISMATCH %s: %s", run_name, text);
  endfunction

  function automatic void finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    if (mismatches > 10)
      $display("%0d further mismatches not shown", mismatches - 10);
    if (mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d mismatches in %s)", mismatches, run_name);
    $finish;
  endfunction

  function automatic void give_up(input string text);
    mismatch({"watchdog: ", text});
    finish_run();
  endfunction

  // random streams, one per process so that runs repeat exactly
  localparam int DRIVE_RANDOM = 0;
  localparam int SINK_RANDOM_STREAM = 1;
  logic [31:0] random_state [2] = '{32'h1, 32'h2};

  function automatic logic [31:0] next_random(input int stream);
    logic [31:0] state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[stream] = state;
    return state;
  endfunction

  function automatic int percent(input int stream);
    logic [31:0] value;
    value = next_random(stream);
    return int'(value % 100);
  endfunction

  // case files
  logic [259:0] beats [MAX_BEATS];
  int beat_total = 0;
  int chunk_first [MAX_TILES];
  int chunk_last [MAX_TILES];
  int chunk_header [MAX_TILES];
  int chunk_record [MAX_TILES];
  int chunk_total = 0;
  int case_chunks = 0;
  logic [32:0] words [MAX_WORDS];
  int word_total = 0;
  int record_offset [MAX_TILES];
  int record_total = 0;
  int case_records = 0;
  int model_cycles [MAX_TILES];

  function automatic int record_pairs(input int record);
    return int'(words[record_offset[record]][31:0]);
  endfunction

  function automatic int record_error(input int record);
    return int'(words[record_offset[record] + 1][31:0]);
  endfunction

  function automatic int record_updates(input int record);
    return int'(words[record_offset[record] + 2][31:0]);
  endfunction

  function automatic bit error_rejects(input int code);
    return (code >= 1 && code <= 10) || code == 13;
  endfunction

  function automatic bit record_rejected(input int record);
    return error_rejects(record_error(record));
  endfunction

  function automatic int chunk_beats(input int chunk);
    return chunk_last[chunk] - chunk_first[chunk] + 1;
  endfunction

  function automatic logic [31:0] tile_register_value(input int chunk);
    logic [255:0] header;
    header = beats[chunk_header[chunk]][255:0];
    return {4'b0, header[27:16], 6'b0, header[9:0]};
  endfunction

  function automatic bit file_exists(input string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // cycles from the tlast beat to the final solution beat in the model's listing, 0 for a
  // rejected tile
  task automatic read_model_cycles(input string cycle_file);
    int fd;
    int tile;
    int number;
    int value;
    int cycles;
    string line;
    fd = $fopen(cycle_file, "r");
    if (fd == 0)
      give_up($sformatf("case file %s is needed", cycle_file));
    tile = -1;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "tile %d error %d", number, value) == 2) begin
        tile++;
        if (number != tile || tile >= MAX_TILES)
          give_up($sformatf("%s names tile %0d in place of tile %0d", cycle_file, number, tile));
        model_cycles[tile] = 0;
      end else if ($sscanf(line, "done %d cycles %d", value, cycles) == 2 && tile >= 0) begin
        model_cycles[tile] = cycles;
      end
    end
    $fclose(fd);
    if (tile + 1 != case_records)
      give_up($sformatf("%s lists %0d tiles against %0d records", cycle_file, tile + 1, case_records));
  endtask

  task automatic load_case(input string name);
    string in_file;
    string exp_file;
    int first;
    int position;
    int pairs;
    in_file = {"tests/cases/", name, ".in.hex"};
    exp_file = {"tests/cases/", name, ".exp.hex"};
    if (!file_exists(in_file) || !file_exists(exp_file))
      give_up($sformatf("case files %s and %s are needed", in_file, exp_file));

    // beats, with a marker past the last line
    for (int i = 0; i < MAX_BEATS; i++)
      beats[i] = {4'b1000, 256'b0};
    $readmemh(in_file, beats);
    beat_total = 0;
    while (beat_total < MAX_BEATS && !beats[beat_total][259])
      beat_total++;
    first = 0;
    chunk_total = 0;
    for (int i = 0; i < beat_total; i++) begin
      if (beats[i][258])
        give_up($sformatf("%s line %0d has a first digit above 3", in_file, i + 1));
      if (beats[i][257]) begin
        chunk_first[chunk_total] = first;
        chunk_last[chunk_total] = i;
        chunk_total++;
        first = i + 1;
      end
    end
    if (first != beat_total || beat_total == 0)
      give_up($sformatf("%s does not end with a mat_tlast beat", in_file));
    case_chunks = chunk_total;

    // records
    for (int i = 0; i < MAX_WORDS; i++)
      words[i] = {1'b1, 32'b0};
    $readmemh(exp_file, words);
    word_total = 0;
    while (word_total < MAX_WORDS && !words[word_total][32])
      word_total++;
    position = 0;
    record_total = 0;
    while (position < word_total) begin
      record_offset[record_total] = position;
      pairs = int'(words[position][31:0]);
      if (pairs > ROWS_MAX || position + 3 + 2 * pairs > word_total)
        give_up($sformatf("%s record %0d is malformed", exp_file, record_total));
      for (int k = 0; k < pairs; k++)
        if (words[position + 3 + 2 * k][31:0] >= ROWS_MAX)
          give_up($sformatf("%s record %0d names row %0d", exp_file, record_total, words[position + 3 + 2 * k][31:0]));
      record_total++;
      position += 3 + 2 * pairs;
    end
    case_records = record_total;
    read_model_cycles({"tests/cases/", name, ".cyc.txt"});

    // a chunk without a mat_tuser beat is dropped by the loader and has no record
    position = 0;
    for (int c = 0; c < chunk_total; c++)
      if (frame_chunk(c, position))
        position++;
    if (position != record_total)
      give_up($sformatf("%s holds %0d tiles but %s holds %0d records", in_file, position, exp_file, record_total));
    $display("case %s: %0d tiles, %0d beats", name, record_total, beat_total);
  endtask

  // tiles made by the bench
  function automatic void append_beat(input logic [255:0] data, input bit last, input bit user);
    beats[beat_total] = {2'b00, last, user, data};
    beat_total++;
  endfunction

  function automatic void append_word(input logic [31:0] value);
    words[word_total] = {1'b0, value};
    word_total++;
  endfunction

  function automatic bit frame_chunk(input int chunk, input int record);
    chunk_header[chunk] = -1;
    chunk_record[chunk] = -1;
    for (int i = chunk_first[chunk]; i <= chunk_last[chunk] && chunk_header[chunk] < 0; i++)
      if (beats[i][256])
        chunk_header[chunk] = i;
    if (chunk_header[chunk] < 0)
      return 1'b0;
    chunk_record[chunk] = record;
    return 1'b1;
  endfunction

  function automatic int close_chunk(input int first);
    chunk_first[chunk_total] = first;
    chunk_last[chunk_total] = beat_total - 1;
    chunk_header[chunk_total] = first;
    chunk_record[chunk_total] = record_total;
    chunk_total++;
    return chunk_total - 1;
  endfunction

  function automatic int append_record(input int pairs, input int error, input int updates);
    record_offset[record_total] = word_total;
    record_total++;
    append_word(pairs);
    append_word(error);
    append_word(updates);
    return record_total - 1;
  endfunction

  function automatic logic [31:0] integer_to_fp32(input int value);
    int exponent;
    logic [31:0] bits;
    exponent = 0;
    while ((value >> (exponent + 1)) != 0)
      exponent++;
    bits = 32'(value) << (23 - exponent);
    return {1'b0, 8'(127 + exponent), bits[22:0]};
  endfunction

  // a tile from the records and slots queued below, with the column beats that its header asks
  // for and pads after the last slot
  logic [63:0] craft_records [$];
  logic [31:0] craft_slots [$];

  function automatic void craft_record(input logic [31:0] b, input logic [15:0] r, input int degree);
    craft_records.push_back({7'b0, 9'(degree), r, b});
  endfunction

  function automatic void craft_column(input int column, input int length);
    craft_slots.push_back({2'b10, 5'b0, 9'(column), 4'b0, 12'(length)});
  endfunction

  function automatic void craft_nonzero(input int row, input logic [15:0] value);
    craft_slots.push_back({2'b01, 5'b0, 9'(row), value});
  endfunction

  function automatic int craft_tile(input int rows, input int nnz);
    logic [255:0] data;
    int first;
    int column_beats;
    first = beat_total;
    data = '0;
    data[15:0] = 16'(rows);
    data[31:16] = 16'(nnz);
    append_beat(data, 1'b0, 1'b1);
    for (int b = 0; b < (rows + 3) / 4; b++) begin
      data = '0;
      for (int k = 0; k < 4; k++)
        if (4 * b + k < craft_records.size())
          data[64 * k +: 64] = craft_records[4 * b + k];
      append_beat(data, 1'b0, 1'b0);
    end
    column_beats = (rows + nnz + 7) / 8;
    if ((craft_slots.size() + 7) / 8 > column_beats)
      column_beats = (craft_slots.size() + 7) / 8;
    for (int b = 0; b < column_beats; b++) begin
      data = '0;
      for (int k = 0; k < 8; k++)
        if (8 * b + k < craft_slots.size())
          data[32 * k +: 32] = craft_slots[8 * b + k];
      append_beat(data, b == column_beats - 1, 1'b0);
    end
    craft_records.delete();
    craft_slots.delete();
    return close_chunk(first);
  endfunction

  // a row whose value the specification leaves open is marked in bit 31 of its row word
  function automatic void append_pair(input int row, input logic [31:0] x, input bit free);
    append_word({free, 31'(row)});
    append_word(x);
  endfunction

  // rows without nonzeros and r(i) = 1.0, so x(i) = b(i) = i + 1 exactly; a column left out of
  // the stream rejects the tile with the given code
  function automatic void craft_diagonal(input int rows, input int omit, input int error, output int chunk, output int record);
    for (int i = 0; i < rows; i++) begin
      craft_record(integer_to_fp32(i + 1), 16'h3F80, 0);
      if (i != omit)
        craft_column(i, 0);
    end
    chunk = craft_tile(rows, 0);
    if (omit >= 0) begin
      record = append_record(0, error, 0);
    end else begin
      record = append_record(rows, 0, 0);
      for (int i = 0; i < rows; i++)
        append_pair(i, integer_to_fp32(i + 1), 1'b0);
    end
  endfunction

  // beats without mat_tuser, which the loader drops in IDLE
  function automatic int craft_junk(input int count);
    for (int i = 0; i < count; i++)
      append_beat({8{2'b01, 14'(i), 16'h3F80}}, i == count - 1, 1'b0);
    chunk_first[chunk_total] = beat_total - count;
    chunk_last[chunk_total] = beat_total - 1;
    chunk_header[chunk_total] = -1;
    chunk_record[chunk_total] = -1;
    chunk_total++;
    return chunk_total - 1;
  endfunction

  // every row sent with in-degree 0, so all rows are ready at once, while columns 0 to 3 put 508
  // updates on bank 0 that underflow; they are dispatched one a cycle and run for hundreds of
  // cycles after the last row is solved, in descending row order so that the last ones reach rows
  // 12, 8 and 4
  function automatic void craft_long_tail(output int chunk, output int record);
    for (int i = 0; i < 512; i++)
      craft_record(32'h3F80_0000, 16'h3F80, 0);
    for (int j = 0; j < 512; j++) begin
      craft_column(j, j < 4 ? 127 : 0);
      if (j < 4)
        for (int i = 508; i >= 4; i -= 4)
          craft_nonzero(i, 16'h3F00);
    end
    chunk = craft_tile(512, 508);
    record = append_record(512, 12, 508);
    for (int i = 0; i < 512; i++)
      append_pair(i, 32'h3F80_0000, i >= 4 && i % 4 == 0);
  endfunction

  // one long column on one walker while the other has a single nonzero: the first 15 nonzeros sit
  // on bank 0 and back up the window, and the rows after them reach every bank, so dispatch takes
  // four entries of one window in one cycle with entries still above them; L = 1.0 and b(i) = i + 1
  // keep every result an exact integer
  function automatic void craft_lone_walker(input bit long_first, output int chunk, output int record);
    int long_column;
    long_column = long_first ? 0 : 1;
    for (int i = 0; i < 256; i++)
      if (i < 2)
        craft_record(32'h3F80_0000, 16'h3F80, 0);
      else
        craft_record(integer_to_fp32(i + 1), 16'h3F80, i == 3 ? 2 : 1);
    for (int j = 0; j < 256; j++) begin
      if (j == long_column) begin
        craft_column(j, 254);
        for (int i = 4; i <= 60; i += 4)
          craft_nonzero(i, 16'h3F80);
        for (int i = 2; i < 256; i++)
          if (i > 60 || i % 4 != 0)
            craft_nonzero(i, 16'h3F80);
      end else if (j < 2) begin
        craft_column(j, 1);
        craft_nonzero(3, 16'h3F80);
      end else begin
        craft_column(j, 0);
      end
    end
    chunk = craft_tile(256, 255);
    record = append_record(256, 0, 255);
    for (int i = 0; i < 256; i++)
      append_pair(i, integer_to_fp32(i < 2 ? 1 : i == 3 ? 2 : i), 1'b0);
  endfunction

  // special operands of the numerics: NaN, infinities, overflow, flushed results and signed zeros,
  // one row each, with the results that the rules give
  function automatic void craft_specials(output int chunk, output int record);
    logic [31:0] b [17] = '{32'h3F80_0000, 32'h7FC1_2345, 32'h7F80_0000, 32'h7F7F_FFFF, 32'h7F80_0000,
                            32'h7F7F_FFFF, 32'h3F80_0000, 32'h3F80_0000, 32'h7F80_0000, 32'hFF7F_FFFF,
                            32'hFF80_0000, 32'h3F80_0000, 32'h4000_0000, 32'h0080_0000, 32'h8000_0000,
                            32'h8000_0000, 32'h3F80_0000};
    logic [15:0] r [17] = '{16'h3F80, 16'h3F80, 16'h3F00, 16'h4000, 16'h0000, 16'h3F80, 16'h3F80, 16'h3F80,
                            16'h3F80, 16'h3F80, 16'h3F80, 16'h3F80, 16'h8001, 16'h3F00, 16'h3F80, 16'h3F80,
                            16'hBF80};
    logic [31:0] x [17] = '{32'h3F80_0000, 32'h7FC0_0000, 32'h7F80_0000, 32'h7F80_0000, 32'h7FC0_0000,
                            32'h7F7F_FFFF, 32'h7FC0_0000, 32'hFF80_0000, 32'h7FC0_0000, 32'hFF80_0000,
                            32'hFF80_0000, 32'h7F80_0000, 32'h8000_0000, 32'h0000_0000, 32'h0000_0000,
                            32'h8000_0000, 32'h8000_0000};
    int column [17] = '{-1, -1, -1, -1, -1, -1, 1, 2, 2, 5, 0, 7, -1, -1, 12, 13, 0};
    int length;
    for (int i = 0; i < 17; i++)
      craft_record(b[i], r[i], column[i] < 0 ? 0 : 1);
    for (int j = 0; j < 17; j++) begin
      length = 0;
      for (int i = 0; i < 17; i++)
        if (column[i] == j)
          length++;
      craft_column(j, length);
      for (int i = 0; i < 17; i++)
        if (column[i] == j)
          craft_nonzero(i, 16'h3F80);
    end
    chunk = craft_tile(17, 9);
    record = append_record(17, 0, 9);
    for (int i = 0; i < 17; i++)
      append_pair(i, x[i], 1'b0);
  endfunction

  // two rows with L(1,0) = 0.5; row 1 sent with in-degree 0 is solved at once, and its late update
  // finds an in-degree of zero
  function automatic void craft_pair(input bit too_low, output int chunk, output int record);
    if (too_low) begin
      craft_record(32'h3F80_0000, 16'h3F80, 0);
      craft_record(32'h40A0_0000, 16'h3F80, 0);
    end else begin
      craft_record(32'h4000_0000, 16'h3F80, 0);
      craft_record(32'h4040_0000, 16'h3F00, 1);
    end
    craft_column(0, 1);
    craft_nonzero(1, 16'h3F00);
    craft_column(1, 0);
    chunk = craft_tile(2, 1);
    if (too_low) begin
      record = append_record(2, 12, 1);
      append_pair(0, 32'h3F80_0000, 1'b0);
      append_pair(1, 32'h0, 1'b1);
    end else begin
      record = append_record(2, 0, 1);
      append_pair(0, 32'h4000_0000, 1'b0);
      append_pair(1, 32'h3F80_0000, 1'b0);
    end
  endfunction

  // a header that fails its own check, then one beat with mat_tlast
  function automatic void craft_bad_header(input int rows, input int nnz, input int error, output int chunk, output int record);
    logic [255:0] data;
    int first;
    first = beat_total;
    data = '0;
    data[15:0] = 16'(rows);
    data[31:16] = 16'(nnz);
    append_beat(data, 1'b0, 1'b1);
    append_beat('0, 1'b1, 1'b0);
    chunk = close_chunk(first);
    record = append_record(0, error, 0);
  endfunction

  // matrix stream driver
  int range_first [$];
  int range_last [$];
  bit tile_taken = 1'b0;
  bit awaiting_final = 1'b0;
  int drive_position = 0;
  int drive_end = -1;
  int drive_gap = 0;
  int drive_hold_at = NO_LIMIT;
  int mat_accepted = 0;
  int mat_tlast_cycle = 0;
  int mat_ready_edges = 0;
  int core_cycle = 0;
  int last_mat_cycle = 0;
  int last_sol_cycle = 0;

  function automatic void drive_chunk(input int chunk);
    range_first.push_back(chunk_first[chunk]);
    range_last.push_back(chunk_last[chunk]);
  endfunction

  always @(posedge core_clk) begin : matrix_driver
    bit accepted;
    bit offer;
    logic [31:0] noise;
    accepted = started && mat_tvalid && mat_tready;
    if (started && mat_tready)
      mat_ready_edges++;
    if (accepted) begin
      if (!core_rst_n)
        mismatch("matrix beat accepted while core_rst_n is low");
      if (awaiting_final)
        mismatch("matrix beat accepted before the final solution beat of the tile before it");
      last_mat_cycle = core_cycle;
      mat_accepted++;
      if (mat_tlast) begin
        mat_tlast_cycle = core_cycle;
        stall_edges_at_tlast = stall_edges;
      end
      drive_position++;
    end

    // mat_tready stays low from the tlast beat of a tile whose header was taken until its final
    // solution beat; the rest of a tile cut by a core reset is dropped without one
    if (started && sol_tvalid && sol_tready && sol_tlast)
      awaiting_final = 1'b0;
    if (accepted && mat_tuser)
      tile_taken = 1'b1;
    if (accepted && mat_tlast) begin
      awaiting_final = tile_taken;
      tile_taken = 1'b0;
    end

    if (!mat_tvalid || accepted) begin
      while (drive_position > drive_end && range_first.size() > 0) begin
        drive_position = range_first.pop_front();
        drive_end = range_last.pop_front();
      end
      offer = started && drive_position <= drive_end && mat_accepted < drive_hold_at;
      if (offer && drive_gap > 0)
        offer = percent(DRIVE_RANDOM) >= drive_gap;
      if (offer) begin
        mat_tvalid <= 1'b1;
        mat_tdata <= beats[drive_position][255:0];
        mat_tlast <= beats[drive_position][257];
        mat_tuser <= beats[drive_position][256];
      end else begin
        noise = next_random(DRIVE_RANDOM);
        mat_tvalid <= 1'b0;
        mat_tdata <= {8{noise}};
        mat_tlast <= noise[3];
        mat_tuser <= noise[7];
      end
    end
  end

  function automatic bit driver_idle();
    return drive_position > drive_end && range_first.size() == 0 && !mat_tvalid;
  endfunction

  // solution stream sink
  int sink_mode = SINK_LOW;
  int sink_percent = 50;
  int sol_accepted = 0;

  always @(posedge core_clk) begin : solution_ready
    case (sink_mode)
      SINK_READY: sol_tready <= 1'b1;
      SINK_RANDOM: sol_tready <= percent(SINK_RANDOM_STREAM) < sink_percent;
      SINK_TOGGLE: sol_tready <= ~sol_tready;
      default: sol_tready <= 1'b0;
    endcase
  end

  // expected tiles, in the order their solution packets must leave
  int expect_record [$];
  int expect_kind [$];
  string expect_label [$];
  bit expected_row [ROWS_MAX];
  bit expected_free [ROWS_MAX];
  logic [31:0] expected_x [ROWS_MAX];
  bit seen_row [ROWS_MAX];
  bit tile_open = 1'b0;
  int tile_beats = 0;
  int tile_pairs = 0;
  int tiles_done = 0;
  int last_tile_cycles = 0;
  bit last_tile_aborted = 1'b0;
  int stall_edges = 0;
  int stall_edges_at_tlast = 0;
  int last_tile_stalls = 0;

  function automatic void expect_tile(input int record, input int kind, input string label);
    expect_record.push_back(record);
    expect_kind.push_back(kind);
    expect_label.push_back(label);
  endfunction

  function automatic void cut_tiles();
    tile_open = 1'b0;
    tile_taken = 1'b0;
    awaiting_final = 1'b0;
    expect_record.delete();
    expect_kind.delete();
    expect_label.delete();
  endfunction

  function automatic string tile_name();
    string text;
    if (expect_record[0] < case_records)
      text = $sformatf("%s tile %0d", case_name, expect_record[0]);
    else
      text = "bench tile";
    if (expect_label[0] != "")
      text = {text, " (", expect_label[0], ")"};
    return text;
  endfunction

  function automatic void open_tile();
    int offset;
    int row;
    offset = record_offset[expect_record[0]];
    for (int r = 0; r < ROWS_MAX; r++) begin
      expected_row[r] = 1'b0;
      seen_row[r] = 1'b0;
    end
    for (int k = 0; k < record_pairs(expect_record[0]); k++) begin
      row = int'(words[offset + 3 + 2 * k][30:0]);
      if (expected_row[row])
        give_up($sformatf("%s: the record names row %0d twice", tile_name(), row));
      expected_row[row] = 1'b1;
      expected_free[row] = words[offset + 3 + 2 * k][31];
      expected_x[row] = words[offset + 4 + 2 * k][31:0];
    end
    tile_open = 1'b1;
    tile_beats = 0;
    tile_pairs = 0;
  endfunction

  // The order of the pairs is a function of the tile, and the model's record lists them in that
  // order; tiles made by the bench list their rows in row order instead.
  function automatic bit model_order();
    return expect_kind[0] == KIND_RECORD && expect_record[0] < case_records;
  endfunction

  function automatic void take_beat();
    bit rejected;
    bit any_valid;
    bit gap;
    logic [63:0] pair;
    int row;
    if (expect_record.size() == 0) begin
      mismatch($sformatf("solution beat (sol_tlast %0d) with no tile outstanding", sol_tlast));
      return;
    end
    if (!tile_open)
      open_tile();
    rejected = expect_kind[0] == KIND_RECORD && record_rejected(expect_record[0]);
    if (expect_kind[0] == KIND_ABORTED_OR_RECORD && tile_beats == 0 && sol_tdata[63] !== 1'b1)
      rejected = 1'b1;
    tile_beats++;
    any_valid = 1'b0;
    gap = 1'b0;
    for (int k = 0; k < 4; k++) begin
      pair = sol_tdata[64 * k +: 64];
      if (!pair[63]) begin
        gap = 1'b1;
        continue;
      end
      any_valid = 1'b1;
      row = int'(pair[40:32]);
      if (gap)
        mismatch($sformatf("%s: pair %0d valid after an invalid pair", tile_name(), k));
      if (pair[62:41] != '0)
        mismatch($sformatf("%s: row %0d pair bits [62:41] are %h", tile_name(), row, pair[62:41]));
      if (rejected)
        mismatch($sformatf("%s: rejected tile, yet row %0d got %08h", tile_name(), row, pair[31:0]));
      else if (!expected_row[row])
        mismatch($sformatf("%s: row %0d expected none, got %08h", tile_name(), row, pair[31:0]));
      else if (seen_row[row])
        mismatch($sformatf("%s: row %0d expected once, got again %08h", tile_name(), row, pair[31:0]));
      else if (!expected_free[row] && pair[31:0] !== expected_x[row])
        mismatch($sformatf("%s: row %0d expected %08h got %08h", tile_name(), row, expected_x[row], pair[31:0]));
      else if (model_order() && words[record_offset[expect_record[0]] + 3 + 2 * tile_pairs][30:0] != 31'(row))
        mismatch($sformatf("%s: pair %0d of the tile is row %0d, the model sends row %0d there", tile_name(), tile_pairs, row,
                           words[record_offset[expect_record[0]] + 3 + 2 * tile_pairs][30:0]));
      seen_row[row] = 1'b1;
      tile_pairs++;
    end
    if (sol_tlast)
      close_tile(rejected, any_valid);
  endfunction

  function automatic void close_tile(input bit rejected, input bit last_has_pairs);
    if (rejected && tile_beats != 1)
      mismatch($sformatf("%s: rejected tile gave %0d beats, expected 1", tile_name(), tile_beats));
    if (expect_kind[0] == KIND_ABORTED_SOLVE && last_has_pairs)
      mismatch($sformatf("%s: sol_tlast beat of an aborted solve carries pairs", tile_name()));
    last_tile_aborted = expect_kind[0] == KIND_ABORTED_OR_RECORD && tile_pairs == 0;
    if (expect_kind[0] == KIND_ABORTED_OR_RECORD && tile_pairs == 0 && tile_beats != 1)
      mismatch($sformatf("%s: aborted tile gave %0d beats, expected 1", tile_name(), tile_beats));
    if (expect_kind[0] == KIND_RECORD || (expect_kind[0] == KIND_ABORTED_OR_RECORD && tile_pairs != 0))
      for (int r = 0; r < ROWS_MAX; r++)
        if (expected_row[r] && !seen_row[r])
          mismatch($sformatf("%s: row %0d expected %08h got none", tile_name(), r, expected_x[r]));
    last_tile_cycles = core_cycle - mat_tlast_cycle;
    last_tile_stalls = stall_edges - stall_edges_at_tlast;
    if (model_order() && model_cycles[expect_record[0]] != 0 && last_tile_stalls == 0
        && last_tile_cycles != model_cycles[expect_record[0]])
      mismatch($sformatf("%s: %0d cycles from matrix tlast to solution tlast, the model takes %0d", tile_name(), last_tile_cycles,
                         model_cycles[expect_record[0]]));
    tiles_done++;
    tile_open = 1'b0;
    void'(expect_record.pop_front());
    void'(expect_kind.pop_front());
    expect_label.pop_front();
  endfunction

  always @(posedge core_clk) begin : solution_monitor
    if (started && sol_tvalid && !sol_tready)
      stall_edges++;
    if (started && sol_tvalid && sol_tready) begin
      last_sol_cycle = core_cycle;
      sol_accepted++;
      if (!core_rst_n)
        mismatch("solution beat accepted while core_rst_n is low");
      else
        take_beat();
    end
  end

  // stream rules
  bit sol_held = 1'b0;
  logic [256:0] sol_held_beat = '0;
  int sol_held_epoch = 0;

  always @(posedge core_clk) begin : stream_rules
    if (started && core_rst_n && sol_held && reset_epoch == sol_held_epoch)
      if (!sol_tvalid || {sol_tlast, sol_tdata} !== sol_held_beat)
        mismatch("solution beat dropped or changed while sol_tready was low");
    sol_held = started && sol_tvalid && !sol_tready;
    sol_held_beat = {sol_tlast, sol_tdata};
    sol_held_epoch = reset_epoch;
    if (started && !core_rst_n) begin
      if (mat_tready)
        mismatch("mat_tready high at a core_clk edge while core_rst_n is low");
      if (sol_tvalid)
        mismatch("sol_tvalid high at a core_clk edge while core_rst_n is low");
    end
  end

  always @(posedge core_clk) begin : stream_watchdog
    core_cycle <= core_cycle + 1;
    if (started && !finishing && core_cycle - last_mat_cycle > STREAM_WATCHDOG && core_cycle - last_sol_cycle > STREAM_WATCHDOG)
      give_up($sformatf("no stream transfer for %0d core cycles, %0d solution packets outstanding%s", STREAM_WATCHDOG,
                        expect_record.size(), expect_record.size() > 0 ? {", first ", tile_name()} : ""));
  end

  realtime time_limit = 4_000_000;

  initial begin : time_limit_watch
    wait (clocks_on);
    #(time_limit);
    give_up($sformatf("simulated time passed %0.1f ms", time_limit / 1.0e6));
  end

  // ahb master, with a second slave on the same bus
  typedef struct packed {
    logic        write;
    logic        idle;
    logic        other;
    logic        staged;
    logic        select;
    logic [1:0]  trans;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0]  other_waits;
    logic        check;
    logic [31:0] expect_value;
    logic [31:0] expect_mask;
    logic [11:0] tag;
  } ahb_request_t;

  localparam int AHB_PENDING = 0;
  localparam int AHB_DONE = 1;
  localparam int AHB_ABANDONED = 2;

  ahb_request_t ahb_queue [$];
  ahb_request_t addr_stage = '0;
  ahb_request_t data_stage = '0;
  logic addr_valid = 1'b0;
  logic data_valid = 1'b0;
  int data_waits = 0;
  bit data_relaxed = 1'b0;
  logic [31:0] hwdata_q = '0;
  logic other_ready = 1'b1;
  int other_left = 0;
  int hclk_since_release = 0;
  int fabric_reset_edges = 0;
  logic [11:0] ahb_next_tag = '0;
  logic [31:0] ahb_result [4096];
  int ahb_state [4096];
  realtime ahb_done_time [4096];
  int ahb_accept_edge [4096];
  bit status_saw_core_in_reset = 1'b0;

  assign ahb_hsel = hresetn && addr_valid && (addr_stage.idle ? addr_stage.select : !addr_stage.other);
  assign ahb_htrans = (hresetn && addr_valid) ? addr_stage.trans : 2'b00;
  assign ahb_haddr = addr_stage.addr;
  assign ahb_hwrite = addr_stage.write;
  assign ahb_hsize = addr_stage.size;
  assign ahb_hwdata = hwdata_q;
  assign ahb_hready = !data_valid ? 1'b1 : (data_stage.other ? other_ready : ahb_hreadyout);

  function automatic logic [31:0] other_value(input logic [11:0] addr);
    return {20'hC0FFE, addr};
  endfunction

  function automatic void finish_data();
    logic [31:0] value;
    value = data_stage.other ? other_value(data_stage.addr) : ahb_hrdata;
    if (!data_stage.other) begin
      if (ahb_hresp !== 1'b0)
        mismatch($sformatf("AHB %s of %03h answered with hresp %b", data_stage.write ? "write" : "read", data_stage.addr, ahb_hresp));
      if (!data_relaxed && data_stage.write && data_waits != 0)
        mismatch($sformatf("AHB write of %03h took %0d wait states, expected 0", data_stage.addr, data_waits));
      if (!data_relaxed && !data_stage.write && data_waits != 1)
        mismatch($sformatf("AHB read of %03h took %0d wait states, expected 1", data_stage.addr, data_waits));
    end
    if (!data_stage.write) begin
      ahb_result[data_stage.tag] = value;
      if (data_stage.check && (value & data_stage.expect_mask) !== (data_stage.expect_value & data_stage.expect_mask))
        mismatch($sformatf("AHB read of %03h expected %08h (mask %08h) got %08h", data_stage.addr,
                           data_stage.expect_value, data_stage.expect_mask, value));
      if (!data_stage.other && data_stage.addr[11:2] == REG_STATUS[11:2] && value[0])
        status_saw_core_in_reset = 1'b1;
    end
    ahb_state[data_stage.tag] = AHB_DONE;
    ahb_done_time[data_stage.tag] = $realtime;
  endfunction

  always @(posedge hclk or negedge hresetn) begin : ahb_master
    if (!hresetn) begin
      if (data_valid)
        ahb_state[data_stage.tag] = AHB_ABANDONED;
      if (addr_valid && !addr_stage.staged) begin
        ahb_state[addr_stage.tag] = AHB_ABANDONED;
        addr_valid <= 1'b0;
      end
      data_valid <= 1'b0;
      hwdata_q <= '0;
      other_ready <= 1'b1;
      hclk_since_release <= 0;
      if (!(addr_valid && addr_stage.staged) && ahb_queue.size() > 0 && ahb_queue[0].staged) begin
        addr_stage <= ahb_queue.pop_front();
        addr_valid <= 1'b1;
      end
    end else begin
      hclk_since_release <= hclk_since_release + 1;
      if (ahb_hready) begin
        if (data_valid)
          finish_data();
        if (addr_valid && !addr_stage.idle) begin
          data_stage <= addr_stage;
          data_valid <= 1'b1;
          data_waits <= 0;
          data_relaxed <= hclk_since_release < 3;
          ahb_accept_edge[addr_stage.tag] = hclk_since_release;
          hwdata_q <= addr_stage.write ? addr_stage.data : 32'h0;
          other_left <= int'(addr_stage.other_waits);
          other_ready <= !addr_stage.other || addr_stage.other_waits == 0;
        end else begin
          data_valid <= 1'b0;
          hwdata_q <= '0;
        end
        if (ahb_queue.size() > 0) begin
          addr_stage <= ahb_queue.pop_front();
          addr_valid <= 1'b1;
        end else
          addr_valid <= 1'b0;
      end else begin
        data_waits <= data_waits + 1;
        if (data_stage.other) begin
          other_left <= other_left - 1;
          other_ready <= other_left == 1;
        end
        if (data_waits > 32)
          give_up($sformatf("AHB data phase at %03h held for over 32 cycles", data_stage.addr));
      end
    end
  end

  always @(posedge hclk) begin : ahb_rules
    if (started && hresetn) begin
      if (ahb_hresp !== 1'b0)
        mismatch("ahb_hresp is not OKAY");
      if (!(data_valid && !data_stage.other) && ahb_hreadyout !== 1'b1)
        mismatch("ahb_hreadyout low with no data phase pending");
    end
    if (started && !hresetn && fabric_reset_edges >= 1 && ahb_hreadyout !== 1'b1)
      mismatch("ahb_hreadyout low in fabric reset");
    fabric_reset_edges <= hresetn ? 0 : fabric_reset_edges + 1;
  end

  function automatic ahb_request_t ahb_request(input bit write, input logic [11:0] addr, input logic [31:0] data);
    ahb_request_t request;
    request = '0;
    request.write = write;
    request.trans = 2'b10;
    request.size = 3'b010;
    request.addr = addr;
    request.data = data;
    return request;
  endfunction

  function automatic logic [11:0] ahb_push(input ahb_request_t request);
    request.tag = ahb_next_tag;
    ahb_next_tag++;
    ahb_state[request.tag] = request.idle ? AHB_DONE : AHB_PENDING;
    ahb_queue.push_back(request);
    return request.tag;
  endfunction

  function automatic logic [11:0] push_write(input logic [11:0] addr, input logic [31:0] data);
    return ahb_push(ahb_request(1'b1, addr, data));
  endfunction

  function automatic logic [11:0] push_read(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask);
    ahb_request_t request;
    request = ahb_request(1'b0, addr, '0);
    request.check = 1'b1;
    request.expect_value = value;
    request.expect_mask = mask;
    return ahb_push(request);
  endfunction

  function automatic logic [11:0] push_other(input bit write, input logic [11:0] addr, input int waits);
    ahb_request_t request;
    request = ahb_request(write, addr, 32'h5A5A_0000 | 32'(addr));
    request.other = 1'b1;
    request.other_waits = 3'(waits);
    request.check = !write;
    request.expect_value = other_value(addr);
    request.expect_mask = ALL;
    return ahb_push(request);
  endfunction

  function automatic void push_idle(input bit select, input bit write, input logic [11:0] addr);
    ahb_request_t request;
    request = ahb_request(write, addr, '0);
    request.idle = 1'b1;
    request.select = select;
    request.trans = 2'b00;
    void'(ahb_push(request));
  endfunction

  task automatic ahb_wait(input logic [11:0] tag);
    int cycles;
    cycles = 0;
    while (ahb_state[tag] == AHB_PENDING) begin
      @(negedge hclk);
      cycles++;
      if (cycles > 400)
        give_up("AHB transfer not finished within 400 hclk cycles");
    end
  endtask

  task automatic ahb_drain();
    int cycles;
    cycles = 0;
    while (ahb_queue.size() > 0 || addr_valid || data_valid) begin
      @(negedge hclk);
      cycles++;
      if (cycles > 400)
        give_up("AHB queue not drained within 400 hclk cycles");
    end
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] value);
    logic [11:0] tag;
    tag = ahb_push(ahb_request(1'b0, addr, '0));
    ahb_wait(tag);
    if (ahb_state[tag] != AHB_DONE)
      mismatch($sformatf("AHB read of %03h abandoned", addr));
    value = ahb_result[tag];
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] value);
    logic [11:0] tag;
    tag = push_write(addr, value);
    ahb_wait(tag);
    if (ahb_state[tag] != AHB_DONE)
      mismatch($sformatf("AHB write of %03h abandoned", addr));
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] got;
    ahb_read(addr, got);
    if ((got & mask) !== (value & mask))
      mismatch($sformatf("%s: register %03h expected %08h (mask %08h) got %08h", what, addr, value & mask, mask, got));
  endtask

  // snapshot values may trail the core by up to 24 hclk cycles
  task automatic ahb_poll(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] got;
    for (int i = 0; i < POLL_READS; i++) begin
      ahb_read(addr, got);
      if ((got & mask) === (value & mask))
        return;
    end
    mismatch($sformatf("%s: register %03h expected %08h (mask %08h), still %08h after %0d reads", what, addr, value & mask, mask, got, POLL_READS));
  endtask

  // background reads that keep the AHB port busy
  bit background_on = 1'b0;
  bit background_ctrl_check = 1'b0;
  int background_step = 0;

  always @(negedge hclk) begin : ahb_background
    if (background_on && hresetn && ahb_queue.size() < 2) begin
      case (background_step % 4)
        0: void'(push_read(REG_ID, ID_VALUE, ALL));
        2: void'(push_read(REG_CTRL, 32'h1, background_ctrl_check ? 32'h1 : 32'h0));
        default: void'(push_read(REG_STATUS, '0, '0));
      endcase
      background_step++;
    end
  end

  // run steps
  // a transfer presented while hresetn is low, so that its address phase is sampled on the first
  // hclk edge after release
  function automatic logic [11:0] push_staged(input bit write, input logic [11:0] addr, input logic [31:0] value);
    ahb_request_t request;
    request = ahb_request(write, addr, write ? value : 32'h0);
    request.staged = 1'b1;
    request.check = !write;
    request.expect_value = value;
    request.expect_mask = ALL;
    return ahb_push(request);
  endfunction

  task automatic check_first_access(input logic [11:0] tag, input string what);
    ahb_wait(tag);
    if (ahb_state[tag] != AHB_DONE || ahb_accept_edge[tag] != 0)
      mismatch($sformatf("%s: state %0d, address phase on edge %0d after release", what, ahb_state[tag], ahb_accept_edge[tag] + 1));
  endtask

  // every port carries traffic through both resets and sees an access in the first cycle after
  // each release: a staged AHB transfer, beats without mat_tuser that the loader must drop, and
  // sol_tready high
  task automatic power_on(input bit probe_status, input bit enable_first);
    int junk;
    logic [11:0] first;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    sink_mode = SINK_READY;
    repeat (4) @(posedge core_clk);
    started = 1'b1;
    junk = craft_junk(3);
    drive_chunk(junk);
    repeat (6) @(posedge hclk);
    if (enable_first)
      first = push_staged(1'b1, REG_CTRL, 32'h1);
    else
      first = push_staged(1'b0, REG_ID, ID_VALUE);
    @(posedge hclk);
    #(0.9);
    hresetn = 1'b1;
    check_first_access(first, "power-on, first AHB transfer after hresetn rises");
    if (enable_first)
      ahb_expect(REG_CTRL, 32'h1, ALL, "CTRL written in the first cycle after power-on");
    repeat (8) @(posedge hclk);
    if (probe_status) begin
      ahb_poll(REG_STATUS, STATUS_CORE_IN_RESET | STATUS_CORE_RESET_SEEN, STATUS_CORE_IN_RESET | STATUS_CORE_RESET_SEEN, "STATUS while only the core is in reset");
      ahb_expect(REG_ID, ID_VALUE, ALL, "ID while the core is in reset");
    end
    if (mat_accepted != 0)
      mismatch($sformatf("%0d matrix beats accepted during the power-on reset", mat_accepted));
    @(posedge core_clk);
    #(core_period * 0.4);
    if (!mat_tvalid || !sol_tready)
      mismatch("bench: no matrix beat or sol_tready low in the first cycle after the power-on core reset");
    core_rst_n = 1'b1;
    if (enable_first)
      wait_accepted(chunk_beats(junk), "beats without mat_tuser after power-on");
    repeat (8) @(posedge core_clk);
    if (probe_status)
      ahb_poll(REG_STATUS, 32'h0, STATUS_CORE_IN_RESET, "STATUS after the core reset ends");
  endtask

  task automatic wait_tiles(input int target, input string what);
    int cycles;
    cycles = 0;
    while (tiles_done < target) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > TILE_TIMEOUT)
        give_up($sformatf("%s: %0d of %0d solution packets ended after %0d core cycles", what, tiles_done, target, TILE_TIMEOUT));
    end
  endtask

  task automatic wait_accepted(input int target, input string what);
    int cycles;
    cycles = 0;
    while (mat_accepted < target) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > TILE_TIMEOUT)
        give_up($sformatf("%s: matrix beats stopped at %0d of %0d", what, mat_accepted, target));
    end
  endtask

  task automatic expect_blocked(input int cycles, input string what);
    int accepted_before;
    int ready_before;
    int offered;
    accepted_before = mat_accepted;
    ready_before = mat_ready_edges;
    offered = 0;
    repeat (cycles) begin
      @(posedge core_clk);
      if (mat_tvalid)
        offered++;
    end
    if (offered == 0)
      mismatch($sformatf("%s: bench offered no beat while checking that tiles are held", what));
    if (mat_accepted != accepted_before)
      mismatch($sformatf("%s: %0d matrix beats accepted while the engine is disabled", what, mat_accepted - accepted_before));
    if (mat_ready_edges != ready_before)
      mismatch($sformatf("%s: mat_tready high on %0d edges while the engine is disabled and idle", what, mat_ready_edges - ready_before));
  endtask

  task automatic wait_events(input string what);
    ahb_poll(REG_STATUS, 32'h0, STATUS_PENDING, {what, ": event handshakes"});
  endtask

  task automatic check_totals(input int tiles, input int updates, input int error, input string what);
    ahb_poll(REG_TILES, tiles, ALL, {what, ": TILES"});
    ahb_expect(REG_ERROR, error, ALL, {what, ": ERROR"});
    ahb_expect(REG_UPDATES, updates, ALL, {what, ": UPDATES"});
  endtask

  task automatic clear_all(input string what);
    ahb_write(REG_EVENT, EVENT_CLEAR_ERROR | EVENT_CLEAR_COUNTERS);
    wait_events(what);
    ahb_poll(REG_TILES, 0, ALL, {what, ": TILES after CLEAR_COUNTERS"});
    ahb_poll(REG_UPDATES, 0, ALL, {what, ": UPDATES after CLEAR_COUNTERS"});
    ahb_poll(REG_SOLVE_CYCLES, 0, ALL, {what, ": SOLVE_CYCLES after CLEAR_COUNTERS"});
    ahb_poll(REG_ERROR, 0, ALL, {what, ": ERROR after CLEAR_ERROR"});
  endtask

  task automatic enable_engine();
    ahb_write(REG_CTRL, 32'h1);
  endtask

  // registers after one tile, counted from a cleared state
  // with no back-pressure after the tlast beat, the ports see S - A = 2 + ceil(k/2) cycles of load
  // tail and one cycle for the final beat around the F - S + 1 counted solve cycles
  function automatic int solve_cycles_expected(input int chunk);
    logic [255:0] header;
    int slots;
    header = beats[chunk_header[chunk]][255:0];
    slots = int'(header[15:0]) + int'(header[31:16]);
    slots = slots % 8 == 0 ? 8 : slots % 8;
    return last_tile_cycles - 2 - (slots + 1) / 2;
  endfunction

  task automatic tile_registers(input int chunk, input int record, input string what);
    logic [31:0] cycles;
    int error;
    check_totals(1, record_updates(record), record_error(record), what);
    ahb_read(REG_SOLVE_CYCLES, cycles);
    error = record_error(record);
    if (error < 1 || error > 3)
      ahb_expect(REG_TILE, tile_register_value(chunk), ALL, {what, ": TILE"});
    if (record_rejected(record)) begin
      if (cycles != 0)
        mismatch($sformatf("%s: SOLVE_CYCLES %0d after a rejected tile, expected 0", what, cycles));
    end else if (last_tile_stalls == 0) begin
      if (int'(cycles) != solve_cycles_expected(chunk))
        mismatch($sformatf("%s: SOLVE_CYCLES %0d, expected %0d from %0d cycles at the ports", what, cycles, solve_cycles_expected(chunk), last_tile_cycles));
    end else if (cycles == 0 || cycles > 32'(last_tile_cycles)) begin
      mismatch($sformatf("%s: SOLVE_CYCLES %0d against %0d cycles at the ports", what, cycles, last_tile_cycles));
    end
    clear_all(what);
  endtask

  task automatic run_tile(input int chunk, input int record, input string label);
    int target;
    target = tiles_done + 1;
    expect_tile(record, KIND_RECORD, label);
    drive_chunk(chunk);
    wait_tiles(target, label == "" ? $sformatf("%s tile %0d", case_name, record) : label);
  endtask

  task automatic run_tile_checked(input int chunk, input int record, input string label);
    string what;
    what = label == "" ? $sformatf("%s tile %0d", case_name, record) : label;
    run_tile(chunk, record, label);
    $display("%s: %0d pairs, error %0d, %0d updates, %0d cycles from matrix tlast to solution tlast",
             what, record_pairs(record), record_error(record), record_updates(record), last_tile_cycles);
    tile_registers(chunk, record, what);
  endtask

  task automatic send_dropped(input int chunk);
    int target;
    target = mat_accepted + chunk_beats(chunk);
    drive_chunk(chunk);
    wait_accepted(target, $sformatf("%s beats %0d to %0d, which the loader must drop", case_name, chunk_first[chunk], chunk_last[chunk]));
    repeat (100) @(posedge core_clk);
    $display("%s beats %0d to %0d: dropped without a solution packet", case_name, chunk_first[chunk], chunk_last[chunk]);
  endtask

  task automatic run_case_tiles(input int first_chunk);
    for (int c = first_chunk; c < case_chunks; c++)
      if (chunk_record[c] < 0)
        send_dropped(c);
      else
        run_tile_checked(c, chunk_record[c], "");
  endtask

  // tiles back to back, registers checked once at the end against a cleared start
  int stream_chunks [$];
  string stream_labels [$];

  function automatic void stream_add(input int chunk, input string label);
    stream_chunks.push_back(chunk);
    stream_labels.push_back(label);
  endfunction

  task automatic run_stream(input string what);
    int updates;
    int error;
    int tiles;
    int target;
    int chunk;
    updates = 0;
    error = 0;
    tiles = 0;
    foreach (stream_chunks[i])
      if (chunk_record[stream_chunks[i]] >= 0)
        tiles++;
    target = tiles_done + tiles;
    foreach (stream_chunks[i]) begin
      chunk = stream_chunks[i];
      drive_chunk(chunk);
      if (chunk_record[chunk] >= 0) begin
        expect_tile(chunk_record[chunk], KIND_RECORD, stream_labels[i]);
        updates += record_updates(chunk_record[chunk]);
        if (error == 0)
          error = record_error(chunk_record[chunk]);
      end
    end
    stream_chunks.delete();
    stream_labels.delete();
    wait_tiles(target, what);
    check_totals(tiles, updates, error, what);
  endtask

  task automatic run_case_stream();
    for (int c = 0; c < case_chunks; c++)
      stream_add(c, "");
    run_stream($sformatf("%s, %0d tiles back to back", case_name, case_records));
  endtask

  function automatic real mid_cycle(input real when);
    real phase;
    real half;
    half = core_period / 2.0;
    phase = when - half * $floor(when / half);
    if (phase < 0.1 || phase > half - 0.1)
      return when + 0.2;
    return when;
  endfunction

  task automatic assert_core_reset();
    @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 1'b0;
    reset_epoch++;
    cut_tiles();
  endtask

  task automatic release_core_reset(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.61);
    if (!mat_tvalid)
      mismatch("bench offered no matrix beat in the first cycle after the core reset");
    if (!sol_tready)
      mismatch("bench held sol_tready low in the first cycle after the core reset");
    core_rst_n = 1'b1;
  endtask

  task automatic require_good_tile(input int record);
    if (record_error(record) != 0 || record_pairs(record) < 8)
      give_up($sformatf("%s tile %0d must solve without error and hold at least 8 rows", case_name, record));
  endtask

  // workload
  task automatic run_workload();
    int figure;
    power_on(1'b0, 1'b1);
    enable_engine();
    require_good_tile(0);
    if (record_updates(0) != 2048)
      mismatch($sformatf("workload record gives %0d updates, expected 2048", record_updates(0)));
    run_tile(0, 0, "");
    figure = 1000 * record_updates(0) / last_tile_cycles;
    $display("workload: %0d updates in %0d cycles from matrix tlast to solution tlast", record_updates(0), last_tile_cycles);
    $display("FIGURE updates_per_kcycle %0d", figure);
    if (figure < 2600)
      mismatch($sformatf("updates_per_kcycle %0d is below 2600", figure));
    tile_registers(0, 0, "workload tile 0");
    run_case_tiles(1);
  endtask

  // back-pressure on both streams
  task automatic run_backpressure();
    int beats_before;
    power_on(1'b0, 1'b1);
    enable_engine();
    drive_gap = 30;
    sink_mode = SINK_RANDOM;
    fork
      begin
        run_case_stream();
      end
      begin
        while (sol_accepted == 0)
          @(posedge core_clk);
        sink_mode = SINK_TOGGLE;
        beats_before = sol_accepted;
        repeat (400) @(posedge core_clk);
        if (sol_accepted - beats_before < 10)
          mismatch($sformatf("only %0d solution beats moved while sol_tready toggled", sol_accepted - beats_before));
        $display("backpressure: %0d solution beats while sol_tready toggled every cycle", sol_accepted - beats_before);
        sink_mode = SINK_RANDOM;
      end
    join
  endtask

  // error codes, one tile at a time
  task automatic run_malformed();
    int low_chunk;
    int low_record;
    int good_chunk;
    int good_record;
    int tail_chunk;
    int tail_record;
    int small_chunk;
    int small_record;
    craft_pair(1'b1, low_chunk, low_record);
    craft_pair(1'b0, good_chunk, good_record);
    craft_long_tail(tail_chunk, tail_record);
    craft_diagonal(16, -1, 0, small_chunk, small_record);
    power_on(1'b0, 1'b1);
    enable_engine();
    drive_gap = 10;
    run_case_tiles(0);

    // the late update of an in-degree that is too low must land before the final beat, so the
    // good tile offered at once on the same rows solves exactly
    drive_gap = 0;
    stream_add(low_chunk, "in-degree too low");
    stream_add(good_chunk, "good tile straight after an in-degree too low");
    stream_add(low_chunk, "in-degree too low again");
    stream_add(good_chunk, "good tile straight after it again");
    run_stream("in-degree too low, then a good tile, twice");
    clear_all("in-degree too low, then a good tile");
    run_tile_checked(low_chunk, low_record, "in-degree too low, alone");
    run_tile_checked(good_chunk, good_record, "good tile after an in-degree too low");

    // UPDATES and ERROR, read as soon as the final beat has left, already hold every late update
    run_tile_checked(tail_chunk, tail_record, "in-degree too low on 508 rows of bank 0");
    stream_add(tail_chunk, "in-degree too low on 508 rows of bank 0");
    stream_add(small_chunk, "16-row diagonal tile straight after 508 late updates");
    stream_add(good_chunk, "good tile after 508 late updates");
    run_stream("508 late updates, then good tiles");
  endtask

  task automatic run_chain();
    int specials_chunk;
    int specials_record;
    craft_specials(specials_chunk, specials_record);
    power_on(1'b0, 1'b1);
    enable_engine();
    run_case_tiles(0);
    run_tile_checked(specials_chunk, specials_record, "special operands");
  endtask

  task automatic run_full();
    int first_chunk;
    int first_record;
    int second_chunk;
    int second_record;
    craft_lone_walker(1'b1, first_chunk, first_record);
    craft_lone_walker(1'b0, second_chunk, second_record);
    power_on(1'b0, 1'b1);
    enable_engine();
    run_case_tiles(0);
    run_tile_checked(first_chunk, first_record, "long column on walker 0 alone");
    run_tile_checked(second_chunk, second_record, "long column on walker 1 alone");
  endtask

  // a column left out after a full tile must not pick up that tile's start and length
  task automatic run_diagonal();
    int gap_chunk;
    int gap_record;
    int tail_chunk;
    int tail_record;
    craft_diagonal(512, 5, 5, gap_chunk, gap_record);
    craft_diagonal(9, 8, 10, tail_chunk, tail_record);
    power_on(1'b0, 1'b1);
    enable_engine();
    if (case_chunks != 3 || record_updates(chunk_record[1]) == 0 || record_updates(chunk_record[2]) != 0)
      give_up("the diagonal case must hold a diagonal tile, a full tile and a 512-row diagonal tile");
    run_case_stream();
    clear_all("diagonal stream");
    stream_add(1, "full tile before a column is left out");
    stream_add(gap_chunk, "diagonal tile with column 5 left out");
    stream_add(2, "diagonal tile after a column was left out");
    stream_add(1, "full tile again");
    stream_add(tail_chunk, "diagonal tile with its last column left out");
    stream_add(0, "diagonal tile after the last column was left out");
    run_stream("tiles with a column left out");
  endtask

  // UPDATES past bit 23: the case's tile sent back to back until 2^23 updates have been counted,
  // every tile checked against the model's pairs and cycles, the counters read once at the end
  int counter_tiles = 0;

  function automatic void plan_update_counter();
    if (case_records != 1 || record_error(0) != 0 || record_updates(0) == 0)
      give_up($sformatf("%s must hold one tile that solves without error", case_name));
    counter_tiles = (1 << 23) / record_updates(0) + 1;
    void'($value$plusargs("tiles=%d", counter_tiles));
    time_limit = 1.0e6 + 3.0 * counter_tiles * (chunk_beats(0) * 4 + model_cycles[0]) * core_period;
  endfunction

  task automatic run_update_counter();
    longint updates;
    longint cycles;
    logic [31:0] counted;
    power_on(1'b0, 1'b1);
    enable_engine();
    for (int t = 0; t < counter_tiles; t++) begin
      expect_tile(0, KIND_RECORD, "");
      drive_chunk(0);
    end
    updates = 0;
    cycles = 0;
    for (int t = 0; t < counter_tiles; t++) begin
      wait_tiles(tiles_done + 1, $sformatf("%s tile %0d of %0d", case_name, t, counter_tiles));
      if (last_tile_stalls != 0)
        mismatch($sformatf("bench: sol_tready fell during %s tile %0d", case_name, t));
      updates += record_updates(0);
      cycles += solve_cycles_expected(0);
    end
    $display("update_counter: %0d tiles, %0d updates, %0d solve cycles", counter_tiles, updates, cycles);
    check_totals(counter_tiles, 32'(updates), 0, "update_counter");
    ahb_read(REG_SOLVE_CYCLES, counted);
    if (counted != 32'(cycles))
      mismatch($sformatf("update_counter: SOLVE_CYCLES %0d, expected %0d", counted, cycles));
  endtask

  // register map and events
  task automatic run_registers();
    int diagonal_chunk;
    int diagonal_record;
    int aborted_record;
    int zero_chunk;
    int zero_record;
    int wide_chunk;
    int wide_record;
    int dense_chunk;
    int dense_record;
    logic [31:0] first_count;
    logic [31:0] second_count;
    logic [11:0] tag;
    int target;
    int small_chunk;
    int small_record;
    logic [11:0] unmapped [8] = '{12'h024, 12'h028, 12'h040, 12'h0FC, 12'h100, 12'h404, 12'h800, 12'hFFC};
    craft_diagonal(512, -1, 0, diagonal_chunk, diagonal_record);
    craft_diagonal(4, -1, 0, small_chunk, small_record);
    aborted_record = append_record(0, 13, 0);
    craft_bad_header(0, 0, 1, zero_chunk, zero_record);
    craft_bad_header(600, 0, 2, wide_chunk, wide_record);
    craft_bad_header(8, 2049, 3, dense_chunk, dense_record);
    power_on(1'b1, 1'b0);

    // reset values
    ahb_expect(REG_ID, ID_VALUE, ALL, "ID");
    address_and_size: begin
      ahb_request_t request;
      request = ahb_request(1'b0, 12'h001, '0);
      request.size = 3'b000;
      request.check = 1'b1;
      request.expect_value = ID_VALUE;
      request.expect_mask = ALL;
      void'(ahb_push(request));
      request.addr = 12'h002;
      request.size = 3'b001;
      void'(ahb_push(request));
      request.addr = 12'h003;
      request.size = 3'b000;
      tag = ahb_push(request);
    end
    ahb_wait(tag);
    ahb_expect(REG_CTRL, 0, ALL, "CTRL after reset");
    ahb_expect(REG_EVENT, 0, ALL, "EVENT reads 0");
    ahb_expect(REG_STATUS, STATUS_CORE_RESET_SEEN, ALL, "STATUS after reset");
    ahb_write(REG_STATUS, 32'h0);
    ahb_expect(REG_STATUS, STATUS_CORE_RESET_SEEN, ALL, "STATUS after writing 0 to CORE_RESET_SEEN");
    ahb_write(REG_STATUS, STATUS_CORE_RESET_SEEN);
    ahb_expect(REG_STATUS, 0, ALL, "STATUS after writing 1 to CORE_RESET_SEEN");
    ahb_expect(REG_ERROR, 0, ALL, "ERROR after reset");
    ahb_expect(REG_SOLVE_CYCLES, 0, ALL, "SOLVE_CYCLES after reset");
    ahb_expect(REG_UPDATES, 0, ALL, "UPDATES after reset");
    ahb_expect(REG_TILES, 0, ALL, "TILES after reset");
    foreach (unmapped[i])
      ahb_expect(unmapped[i], 0, ALL, "unmapped address");

    // disabled engine holds the first tile
    require_good_tile(0);
    expect_tile(0, KIND_RECORD, "held until ENABLE");
    drive_chunk(0);
    expect_blocked(300, "after reset");
    ahb_write(REG_CTRL, ALL);
    ahb_expect(REG_CTRL, 32'h1, ALL, "CTRL after writing all ones");
    wait_tiles(1, "first tile after ENABLE");
    tile_registers(0, 0, "registers tile 0");

    // read-only registers and unmapped writes change nothing
    run_tile(0, 0, "read-only checks");
    check_totals(1, record_updates(0), record_error(0), "before read-only writes");
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_ERROR, ALL);
    ahb_write(REG_TILE, ALL);
    ahb_write(REG_SOLVE_CYCLES, 32'h0);
    ahb_write(REG_UPDATES, 32'h0);
    ahb_write(REG_TILES, 32'h0);
    ahb_write(12'h024, ALL);
    ahb_write(12'h404, 32'h0);
    ahb_write(12'h408, ALL);
    ahb_write(12'h808, ALL);
    ahb_write(12'hC08, ALL);
    repeat (40) @(posedge hclk);
    ahb_expect(REG_ID, ID_VALUE, ALL, "ID after writes");
    ahb_expect(REG_CTRL, 32'h1, ALL, "CTRL after writes elsewhere");
    ahb_expect(REG_TILE, tile_register_value(0), ALL, "TILE after writes");
    wait_events("after writes to unmapped addresses");
    check_totals(1, record_updates(0), record_error(0), "after read-only and unmapped writes");
    clear_all("after read-only writes");

    // back-to-back transfers
    void'(push_write(REG_CTRL, 32'h0));
    void'(push_read(REG_CTRL, 32'h0, ALL));
    void'(push_write(REG_CTRL, 32'h1));
    void'(push_read(REG_CTRL, 32'h1, ALL));
    void'(push_read(REG_ID, ID_VALUE, ALL));
    void'(push_read(REG_ID, ID_VALUE, ALL));
    void'(push_write(12'h030, ALL));
    void'(push_read(REG_CTRL, 32'h1, ALL));
    void'(push_read(REG_EVENT, 32'h0, ALL));
    void'(push_write(REG_CTRL, 32'h0));
    void'(push_write(REG_CTRL, 32'h1));
    tag = push_read(REG_CTRL, 32'h1, ALL);
    ahb_wait(tag);

    // wait states of another slave, idle cycles and a two-beat burst
    void'(push_other(1'b1, 12'h100, 2));
    void'(push_read(REG_CTRL, 32'h1, ALL));
    void'(push_other(1'b0, 12'h104, 3));
    void'(push_write(REG_CTRL, 32'h0));
    void'(push_other(1'b0, 12'h108, 1));
    void'(push_read(REG_CTRL, 32'h0, ALL));
    void'(push_write(REG_CTRL, 32'h1));
    push_idle(1'b1, 1'b1, REG_CTRL);
    push_idle(1'b1, 1'b1, REG_CTRL);
    void'(push_read(REG_CTRL, 32'h1, ALL));
    void'(push_other(1'b0, 12'h10C, 0));
    void'(push_read(REG_ID, ID_VALUE, ALL));
    burst: begin
      ahb_request_t request;
      request = ahb_request(1'b0, REG_ERROR, '0);
      request.check = 1'b1;
      request.expect_value = 32'h0;
      request.expect_mask = ALL;
      void'(ahb_push(request));
      request.addr = REG_TILE;
      request.trans = 2'b11;
      request.expect_mask = 32'h0;
      void'(ahb_push(request));
    end
    void'(push_other(1'b1, 12'h110, 2));
    tag = push_read(REG_CTRL, 32'h1, ALL);
    ahb_wait(tag);

    // abort while loading
    drive_hold_at = mat_accepted + 40;
    expect_tile(aborted_record, KIND_RECORD, "aborted while loading");
    drive_chunk(diagonal_chunk);
    ahb_poll(REG_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_SOLVING, "STATUS while loading");
    ahb_poll(REG_TILE, tile_register_value(diagonal_chunk), ALL, "TILE while loading");
    ahb_write(REG_EVENT, EVENT_ABORT);
    wait_events("abort while loading");
    drive_hold_at = NO_LIMIT;
    wait_tiles(tiles_done + 1, "tile aborted while loading");
    tile_registers(diagonal_chunk, aborted_record, "abort while loading");

    // abort while solving, with the solution stream stalled
    sink_mode = SINK_LOW;
    expect_tile(diagonal_record, KIND_ABORTED_SOLVE, "aborted while solving");
    target = mat_accepted + chunk_beats(diagonal_chunk);
    drive_chunk(diagonal_chunk);

    // the loader paces the load itself, so the checks start from the tlast beat; 40 hclk cycles
    // later the stall and the snapshots have settled
    wait_accepted(target, "loading before an abort while solving");
    repeat (40) @(posedge hclk);
    if (!sol_tvalid || sol_tready)
      mismatch("solution stream not stalled while the abort waits");
    repeat (4)
      ahb_expect(REG_STATUS, STATUS_BUSY | STATUS_SOLVING, STATUS_BUSY | STATUS_SOLVING, "STATUS while the solve is stalled");
    ahb_read(REG_SOLVE_CYCLES, first_count);
    repeat (40) @(posedge hclk);
    ahb_read(REG_SOLVE_CYCLES, second_count);
    if (first_count == 0 || second_count != first_count)
      mismatch($sformatf("SOLVE_CYCLES read %0d then %0d during a stalled solve, expected one nonzero count", first_count, second_count));
    ahb_write(REG_EVENT, EVENT_ABORT);
    wait_events("abort while solving");
    sink_mode = SINK_READY;
    wait_tiles(tiles_done + 1, "tile aborted while solving");
    ahb_poll(REG_STATUS, 32'h0, STATUS_BUSY | STATUS_SOLVING, "STATUS after an aborted solve");
    check_totals(1, 0, 13, "abort while solving");
    clear_all("abort while solving");

    // abort while idle has no effect
    ahb_write(REG_EVENT, EVENT_ABORT);
    wait_events("abort while idle");
    run_tile_checked(diagonal_chunk, diagonal_record, "diagonal tile after an abort while idle");

    // ENABLE cleared while loading ends the engine after that tile
    drive_hold_at = mat_accepted + 40;
    expect_tile(diagonal_record, KIND_RECORD, "ENABLE cleared while loading");
    drive_chunk(diagonal_chunk);
    ahb_poll(REG_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_SOLVING, "STATUS while loading");
    ahb_write(REG_CTRL, 32'h0);
    repeat (8) @(posedge hclk);
    drive_hold_at = NO_LIMIT;
    wait_tiles(tiles_done + 1, "tile loading when ENABLE was cleared");
    expect_tile(diagonal_record, KIND_RECORD, "held until ENABLE is set again");
    drive_chunk(diagonal_chunk);
    expect_blocked(300, "after ENABLE was cleared");
    ahb_expect(REG_CTRL, 32'h0, ALL, "CTRL after clearing ENABLE");
    enable_engine();
    wait_tiles(tiles_done + 1, "tile after ENABLE is set again");
    check_totals(2, 0, 0, "two diagonal tiles");
    clear_all("two diagonal tiles");

    // first error wins until CLEAR_ERROR, counters clear on their own event
    run_tile(zero_chunk, zero_record, "zero rows");
    check_totals(1, 0, 1, "zero rows");
    ahb_expect(REG_TILE, tile_register_value(diagonal_chunk), ALL, "TILE after a header with zero rows");
    run_tile(wide_chunk, wide_record, "513 rows or more");
    check_totals(2, 0, 1, "second error after zero rows");
    ahb_expect(REG_TILE, tile_register_value(diagonal_chunk), ALL, "TILE after a header with 600 rows");
    ahb_write(REG_EVENT, EVENT_CLEAR_ERROR);
    wait_events("CLEAR_ERROR");
    ahb_poll(REG_ERROR, 0, ALL, "ERROR after CLEAR_ERROR");
    ahb_expect(REG_TILES, 2, ALL, "TILES after CLEAR_ERROR");
    run_tile(dense_chunk, dense_record, "2049 nonzeros");
    check_totals(3, 0, 3, "nonzero limit");
    ahb_expect(REG_TILE, tile_register_value(diagonal_chunk), ALL, "TILE after a header with 2049 nonzeros");
    ahb_write(REG_EVENT, EVENT_CLEAR_COUNTERS);
    wait_events("CLEAR_COUNTERS");
    ahb_poll(REG_TILES, 0, ALL, "TILES after CLEAR_COUNTERS");
    ahb_expect(REG_ERROR, 3, ALL, "ERROR after CLEAR_COUNTERS");
    ahb_write(REG_EVENT, EVENT_CLEAR_ERROR);
    wait_events("CLEAR_ERROR");
    ahb_poll(REG_ERROR, 0, ALL, "ERROR after CLEAR_ERROR");

    // an ABORT swept across the end of a load and the whole solve of a small tile
    for (int step = 0; step < 50; step++)
      abort_near_tlast(small_chunk, small_record, step);
    $display("ABORT near the tlast beat: %0d tiles aborted, %0d complete", abort_outcomes[1], abort_outcomes[0]);
    if (abort_outcomes[0] < 5 || abort_outcomes[1] < 5)
      mismatch("the ABORT sweep did not reach both sides of the solve's end");

    run_case_tiles(1);
  endtask

  int abort_outcomes [2] = '{0, 0};

  // an ABORT that reaches the engine around the tlast beat of a four-row tile: in the load, in the
  // loader's tail, in the solve, in its final cycle or after it. The tile ends either aborted (one
  // final beat without pairs, ERROR 13) or complete (its pairs, ERROR 0), and the tile offered
  // straight after it solves
  task automatic abort_near_tlast(input int chunk, input int record, input int step);
    real offset;
    real landing;
    int hold_at;
    int target;
    bit aborted;
    string what;
    logic [11:0] tag;
    offset = -30.0 + 0.9 * step;
    what = $sformatf("ABORT landing %0.2f ns after the tlast beat is offered", -offset);
    target = tiles_done + 1;
    hold_at = mat_accepted + chunk_beats(chunk) - 1;
    drive_hold_at = hold_at;
    expect_tile(record, KIND_ABORTED_OR_RECORD, what);
    drive_chunk(chunk);
    wait_accepted(hold_at, what);
    repeat (6) @(posedge core_clk);
    @(posedge hclk);
    landing = $realtime + 19.0 * hclk_period;
    fork
      begin
        #(landing + offset - $realtime);
        drive_hold_at = NO_LIMIT;
      end
      begin
        repeat (16) @(posedge hclk);
        #(1.0);
        tag = push_write(REG_EVENT, EVENT_ABORT);
      end
    join
    ahb_wait(tag);
    if (ahb_state[tag] != AHB_DONE || ahb_done_time[tag] - landing > 0.001 || landing - ahb_done_time[tag] > 0.001)
      mismatch($sformatf("%s: bench write of ABORT landed at %0.3f ns, planned %0.3f ns", what, ahb_done_time[tag], landing));
    wait_tiles(target, what);
    aborted = last_tile_aborted;
    wait_events(what);

    // a drain left running by the abort would swallow this tile
    run_tile(chunk, record, {what, ", next tile"});
    check_totals(2, 0, aborted ? 13 : 0, what);
    clear_all(what);
    abort_outcomes[aborted]++;
  endtask

  // core reset alone
  task automatic core_reset_mid_load();
    int target;
    require_good_tile(0);
    sink_mode = SINK_RANDOM;
    background_ctrl_check = 1'b1;
    background_on = 1'b1;
    status_saw_core_in_reset = 1'b0;
    expect_tile(0, KIND_RECORD, "cut by a core reset while loading");
    target = mat_accepted + chunk_beats(0) / 2;
    drive_chunk(0);
    wait_accepted(target, "loading before a core reset");
    assert_core_reset();
    status_saw_core_in_reset = 1'b0;
    expect_tile(0, KIND_RECORD, "sent again after a core reset while loading");
    drive_chunk(0);
    target = tiles_done + 1;
    repeat (20) @(posedge core_clk);
    sink_mode = SINK_READY;
    release_core_reset(12);
    wait_tiles(target, "tile after a core reset while loading");
    finish_core_reset_checks("core reset while loading");
  endtask

  task automatic core_reset_mid_solve();
    int target;
    int ended;
    sink_mode = SINK_RANDOM;
    background_ctrl_check = 1'b1;
    background_on = 1'b1;
    expect_tile(0, KIND_RECORD, "cut by a core reset while solving");
    ended = tiles_done;
    drive_chunk(0);
    drive_chunk(0);
    while (!(tile_open && tile_pairs >= record_pairs(0) / 4) && tiles_done == ended)
      @(negedge core_clk);
    if (tiles_done != ended)
      mismatch("reset_tile ended before a core reset could be applied while solving");
    assert_core_reset();
    status_saw_core_in_reset = 1'b0;
    expect_tile(0, KIND_RECORD, "sent again after a core reset while solving");
    target = tiles_done + 1;
    repeat (20) @(posedge core_clk);
    sink_mode = SINK_READY;
    release_core_reset(12);
    wait_tiles(target, "tile after a core reset while solving");
    finish_core_reset_checks("core reset while solving");
  endtask

  task automatic finish_core_reset_checks(input string what);
    background_on = 1'b0;
    ahb_drain();
    background_ctrl_check = 1'b0;
    if (!status_saw_core_in_reset)
      mismatch($sformatf("%s: STATUS.CORE_IN_RESET never read as 1 during the reset", what));
    ahb_expect(REG_CTRL, 32'h1, ALL, {what, ": CTRL"});
    ahb_expect(REG_STATUS, STATUS_CORE_RESET_SEEN, STATUS_CORE_RESET_SEEN | STATUS_CORE_IN_RESET, {what, ": STATUS"});
    check_totals(1, record_updates(0), 0, {what, ", counters from the reset on"});
    ahb_write(REG_STATUS, STATUS_CORE_RESET_SEEN);
    ahb_expect(REG_STATUS, 32'h0, STATUS_CORE_RESET_SEEN, {what, ": STATUS after clearing CORE_RESET_SEEN"});
    clear_all(what);
  endtask

  // a core reset at some step of an abort handshake started while idle
  task automatic core_reset_in_abort(input int step);
    real offset;
    real landing;
    real assert_time;
    int hold;
    int target;
    string what;
    logic [11:0] tag;
    offset = -4.0 + 1.45 * step;
    hold = 4 + step % 4;
    if (offset < 0.0)
      hold += int'($ceil(-offset / core_period));
    what = $sformatf("core reset %0.2f ns from the ABORT write", offset);
    sink_mode = SINK_READY;
    @(posedge hclk);
    landing = $realtime + 3.0 * hclk_period;
    #(1.0);
    tag = push_write(REG_EVENT, EVENT_ABORT);
    background_on = 1'b1;
    assert_time = mid_cycle(landing + offset);
    #(assert_time - $realtime);
    core_rst_n = 1'b0;
    reset_epoch++;
    cut_tiles();
    expect_tile(0, KIND_RECORD, what);
    drive_chunk(0);
    target = tiles_done + 1;
    repeat (hold) @(posedge core_clk);
    #(core_period * 0.55);
    if (!mat_tvalid || !sol_tready || !(addr_valid || data_valid))
      mismatch({what, ": bench left a port idle in the first cycle after the core reset"});
    core_rst_n = 1'b1;
    ahb_wait(tag);
    repeat (4) @(posedge hclk);
    background_on = 1'b0;
    ahb_drain();
    if (ahb_state[tag] != AHB_DONE || ahb_done_time[tag] - landing > 0.001 || landing - ahb_done_time[tag] > 0.001)
      mismatch($sformatf("%s: bench write of ABORT landed at %0.3f ns, planned %0.3f ns", what, ahb_done_time[tag], landing));
    wait_tiles(target, what);
    wait_events(what);
    check_totals(1, record_updates(0), 0, what);
  endtask

  // snapshot reads across a core reset
  // The rotation alternates counters with the other core values, so that a shadow that mixes
  // cleared counters with old fields is read both ways within one handshake.
  localparam int WATCHED = 6;
  localparam int SNAPSHOT_LATENCY = 24;
  localparam int OLD = 1;
  localparam int CLEARED = 2;

  logic [11:0] watch_address [WATCHED] = '{REG_TILES, REG_TILE, REG_UPDATES, REG_STATUS, REG_SOLVE_CYCLES, REG_ERROR};
  logic [31:0] watch_mask [WATCHED] = '{ALL, ALL, ALL, STATUS_BUSY | STATUS_SOLVING, ALL, ALL};
  logic [31:0] watch_old [WATCHED];
  bit watch_on = 1'b0;
  int watch_step = 0;
  logic [11:0] watch_tags [$];
  int watch_slots [$];

  always @(negedge hclk) begin : snapshot_watch
    if (watch_on && hresetn && ahb_queue.size() < 2) begin
      watch_slots.push_back(watch_step % WATCHED);
      watch_tags.push_back(ahb_push(ahb_request(1'b0, watch_address[watch_step % WATCHED], '0)));
      watch_step++;
    end
  end

  int snapshot_outcomes [2] = '{0, 0};

  // Each read returns its part of the snapshot from before the core reset or of the cleared one,
  // and no old value follows a cleared one. From the snapshot latency after the assertion until
  // the release, reads return cleared values and CORE_IN_RESET. A zero before any old value may
  // still be the shadow that the fabric reset cleared.
  task automatic check_watched(input realtime asserted, input realtime released, input string what);
    int slot;
    int phase;
    int kind;
    int late;
    logic [31:0] value;
    realtime sampled;
    logic [11:0] tag;
    phase = 0;
    late = 0;
    while (watch_tags.size() > 0) begin
      tag = watch_tags.pop_front();
      slot = watch_slots.pop_front();
      value = ahb_result[tag];
      sampled = ahb_done_time[tag] - hclk_period;
      if (ahb_state[tag] != AHB_DONE) begin
        mismatch($sformatf("%s: read of %03h not completed", what, watch_address[slot]));
        continue;
      end
      if ((value & watch_mask[slot]) === (watch_old[slot] & watch_mask[slot]))
        kind = OLD;
      else if ((value & watch_mask[slot]) === 32'h0)
        kind = CLEARED;
      else
        kind = 0;
      if (kind == 0)
        mismatch($sformatf("%s: register %03h read %08h at %0.3f ns, neither %08h from before the reset nor cleared",
                           what, watch_address[slot], value, sampled, watch_old[slot] & watch_mask[slot]));
      else if (kind == OLD && phase == CLEARED)
        mismatch($sformatf("%s: register %03h read %08h at %0.3f ns, from before the reset after a cleared value",
                           what, watch_address[slot], value, sampled));
      else if (kind == OLD)
        phase = OLD;
      else if (phase == OLD)
        phase = CLEARED;
      if (sampled > asserted + core_period + SNAPSHOT_LATENCY * hclk_period && sampled < released) begin
        late++;
        if (kind != CLEARED)
          mismatch($sformatf("%s: register %03h read %08h at %0.3f ns, %0.1f hclk cycles into the core reset, expected it cleared",
                             what, watch_address[slot], value, sampled, (sampled - asserted) / hclk_period));
        if (watch_address[slot] == REG_STATUS && !value[0])
          mismatch($sformatf("%s: STATUS read %08h at %0.3f ns during the core reset, CORE_IN_RESET clear", what, value, sampled));
      end
    end
    if (late < WATCHED)
      mismatch($sformatf("%s: bench read only %0d registers late in the core reset", what, late));
    snapshot_outcomes[phase == CLEARED]++;
  endtask

  // A fabric reset restarts the snapshot handshake, and the core reset lands at a swept time after
  // its release, which crosses every step of the first two handshakes. The core holds a loading
  // tile after an error, so that no core value equals its cleared value. Each step starts and ends
  // with the values of one solved pair tile.
  task automatic core_reset_in_snapshot(input int pair_chunk, input int pair_record, input int dense_chunk, input int dense_record,
                                        input int step);
    real offset;
    realtime fabric_release;
    realtime asserted;
    realtime core_release;
    logic [31:0] cycles;
    string what;
    offset = 0.9 * step;
    what = $sformatf("core reset %0.2f ns after the fabric reset", offset);
    sink_mode = SINK_READY;

    // no core value at zero
    run_tile(dense_chunk, dense_record, {what, ", 2049 nonzeros"});
    drive_hold_at = mat_accepted + chunk_beats(pair_chunk) - 1;
    expect_tile(pair_record, KIND_RECORD, {what, ", held while loading"});
    drive_chunk(pair_chunk);
    wait_accepted(drive_hold_at, what);
    ahb_poll(REG_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_SOLVING, {what, ": STATUS while loading"});
    check_totals(2, record_updates(pair_record), record_error(dense_record), what);
    ahb_expect(REG_TILE, tile_register_value(pair_chunk), ALL, {what, ": TILE"});
    ahb_read(REG_SOLVE_CYCLES, cycles);
    if (cycles == 0)
      mismatch($sformatf("%s: SOLVE_CYCLES 0 after a solved tile", what));
    watch_old[0] = 32'd2;
    watch_old[1] = tile_register_value(pair_chunk);
    watch_old[2] = record_updates(pair_record);
    watch_old[3] = STATUS_BUSY;
    watch_old[4] = cycles;
    watch_old[5] = record_error(dense_record);

    // fabric reset, then the core reset while the snapshots restart
    @(posedge hclk);
    #(0.9);
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #(0.9);
    hresetn = 1'b1;
    fabric_release = $realtime;
    watch_on = 1'b1;
    #(mid_cycle(fabric_release + offset) - $realtime);
    core_rst_n = 1'b0;
    asserted = $realtime;
    reset_epoch++;
    cut_tiles();
    drive_hold_at = NO_LIMIT;
    repeat (SNAPSHOT_LATENCY + 28) @(posedge hclk);
    release_core_reset(1);
    core_release = $realtime;
    repeat (16) @(posedge hclk);
    watch_on = 1'b0;
    ahb_drain();
    check_watched(asserted, core_release, what);

    // the handshake runs on, so the next tile's values arrive
    enable_engine();
    run_tile(pair_chunk, pair_record, {what, ", tile after the reset"});
    check_totals(1, record_updates(pair_record), 0, {what, ", after the reset"});
    ahb_expect(REG_TILE, tile_register_value(pair_chunk), ALL, {what, ": TILE after the reset"});
  endtask

  task automatic run_core_reset();
    int pair_chunk;
    int pair_record;
    int dense_chunk;
    int dense_record;
    craft_pair(1'b0, pair_chunk, pair_record);
    craft_bad_header(8, 2049, 3, dense_chunk, dense_record);
    power_on(1'b0, 1'b1);
    enable_engine();
    run_case_tiles(0);
    core_reset_mid_load();
    core_reset_mid_solve();
    for (int step = 0; step < 24; step++)
      core_reset_in_abort(step);
    ahb_expect(REG_CTRL, 32'h1, ALL, "CTRL after the core resets");
    clear_all("after the abort sweep");
    run_tile(pair_chunk, pair_record, "pair tile before the snapshot sweep");
    for (int step = 0; step < 48; step++)
      core_reset_in_snapshot(pair_chunk, pair_record, dense_chunk, dense_record, step);
    $display("core reset across the snapshot handshake: %0d steps read old then cleared values, %0d only cleared ones",
             snapshot_outcomes[1], snapshot_outcomes[0]);
    if (snapshot_outcomes[0] < 5 || snapshot_outcomes[1] < 5)
      mismatch("the core reset sweep did not reach both sides of the first snapshot after the fabric reset");
    clear_all("after the snapshot sweep");
    run_case_tiles(0);
  endtask

  // fabric reset alone
  task automatic fabric_reset_mid_load(input int tiles_before);
    int target;
    int accepted_at_reset;
    logic [11:0] pending;
    logic [11:0] first;
    sink_mode = SINK_RANDOM;
    background_ctrl_check = 1'b1;
    background_on = 1'b1;
    expect_tile(0, KIND_RECORD, "loading across a fabric reset");
    target = mat_accepted + chunk_beats(0) / 2;
    drive_chunk(0);
    wait_accepted(target, "loading before a fabric reset");
    background_on = 1'b0;
    ahb_drain();
    background_ctrl_check = 1'b0;

    // the write in its data phase when hresetn falls must not take effect
    pending = push_write(REG_EVENT, EVENT_ABORT | EVENT_CLEAR_ERROR | EVENT_CLEAR_COUNTERS);
    while (!(data_valid && data_stage.tag == pending))
      @(negedge hclk);
    #(0.2);
    hresetn = 1'b0;
    accepted_at_reset = mat_accepted;
    repeat (5) @(posedge hclk);
    first = ahb_push('{write: 1'b1, staged: 1'b1, trans: 2'b10, size: 3'b010, addr: REG_CTRL, data: 32'h1, default: '0});
    @(posedge hclk);
    #(0.8);
    hresetn = 1'b1;
    if (mat_accepted == accepted_at_reset)
      mismatch("no matrix beat accepted during the fabric reset, so the tile in progress stalled");
    if (ahb_state[pending] != AHB_ABANDONED)
      mismatch("bench: the EVENT write was not in its data phase when hresetn fell");

    // the write presented as hresetn rises, sampled on the first edge after it
    ahb_wait(first);
    if (ahb_state[first] != AHB_DONE || ahb_accept_edge[first] != 0)
      mismatch($sformatf("CTRL write after the fabric reset: state %0d, address phase on edge %0d after release",
                         ahb_state[first], ahb_accept_edge[first] + 1));
    ahb_expect(REG_CTRL, 32'h1, ALL, "CTRL written in the first cycle after the fabric reset");
    ahb_expect(REG_STATUS, 32'h0, STATUS_CORE_RESET_SEEN | STATUS_CORE_IN_RESET, "STATUS after the fabric reset");
    wait_tiles(tiles_done + 1, "tile loading across a fabric reset");
    sink_mode = SINK_READY;
    run_tile(0, 0, "first tile after the fabric reset");
    check_totals(tiles_before + 2, (tiles_before + 2) * record_updates(0), 0, "fabric reset while loading");
  endtask

  task automatic fabric_reset_mid_solve(input int tiles_before);
    int ended;
    logic [11:0] pending;
    logic [11:0] first;
    sink_mode = SINK_RANDOM;
    expect_tile(0, KIND_RECORD, "solving across a fabric reset");
    ended = tiles_done;
    drive_chunk(0);
    while (!(tile_open && tile_pairs >= record_pairs(0) / 4) && tiles_done == ended)
      @(negedge core_clk);
    if (tiles_done != ended)
      mismatch("reset_tile ended before a fabric reset could be applied while solving");
    expect_tile(0, KIND_RECORD, "held after a fabric reset until ENABLE");
    drive_chunk(0);

    // a read in its wait state when hresetn falls is abandoned
    pending = push_read(REG_STATUS, '0, '0);
    while (!(data_valid && data_stage.tag == pending))
      @(negedge hclk);
    #(0.2);
    hresetn = 1'b0;
    @(posedge hclk);
    first = push_staged(1'b0, REG_CTRL, 32'h0);
    repeat (4) @(posedge hclk);
    #(1.1);
    hresetn = 1'b1;
    if (ahb_state[pending] != AHB_ABANDONED)
      mismatch("bench: the STATUS read was not in its data phase when hresetn fell");
    check_first_access(first, "CTRL read in the first cycle after a fabric reset while solving");
    wait_tiles(tiles_done + 1, "tile solving across a fabric reset");

    // the next tile waits for ENABLE
    sink_mode = SINK_READY;
    expect_blocked(400, "after a fabric reset");
    ahb_expect(REG_CTRL, 32'h0, ALL, "CTRL after a fabric reset");
    ahb_expect(REG_STATUS, 32'h0, STATUS_CORE_RESET_SEEN | STATUS_CORE_IN_RESET, "STATUS after a fabric reset");
    enable_engine();
    wait_tiles(tiles_done + 1, "tile after ENABLE following a fabric reset");
    check_totals(tiles_before + 2, (tiles_before + 2) * record_updates(0), 0, "fabric reset while solving");
  endtask

  task automatic fabric_reset_then_event();
    logic [11:0] tag;
    run_tile(0, 0, "before a fabric reset at idle");
    check_totals(1, record_updates(0), 0, "before a fabric reset at idle");
    @(posedge hclk);
    #(0.9);
    hresetn = 1'b0;
    drive_chunk(craft_junk(2));
    repeat (3) @(posedge hclk);

    // another slave is addressed on the first edge, so ahb_hready comes from it when the write is sampled
    void'(ahb_push('{write: 1'b0, other: 1'b1, staged: 1'b1, trans: 2'b10, size: 3'b010, addr: 12'h200,
                     check: 1'b1, expect_value: other_value(12'h200), expect_mask: ALL, default: '0}));
    tag = push_write(REG_EVENT, EVENT_CLEAR_COUNTERS);
    @(posedge hclk);
    #(1.3);
    hresetn = 1'b1;
    ahb_wait(tag);
    if (ahb_state[tag] != AHB_DONE || ahb_accept_edge[tag] != 1)
      mismatch($sformatf("EVENT write after the fabric reset: state %0d, address phase on edge %0d after release",
                         ahb_state[tag], ahb_accept_edge[tag] + 1));
    wait_events("CLEAR_COUNTERS written in the second cycle after the fabric reset");
    ahb_poll(REG_TILES, 0, ALL, "TILES after CLEAR_COUNTERS in the second cycle after the fabric reset");
    ahb_expect(REG_UPDATES, 0, ALL, "UPDATES after CLEAR_COUNTERS in the second cycle after the fabric reset");
    ahb_expect(REG_CTRL, 32'h0, ALL, "CTRL after a fabric reset");
    enable_engine();
    run_tile(0, 0, "after the fabric reset at idle");
    check_totals(1, record_updates(0), 0, "after the fabric reset at idle");
    clear_all("after the fabric reset at idle");
  endtask

  // a fabric reset at some step of an abort handshake started while idle
  task automatic fabric_reset_in_abort(input int step);
    real offsets [7] = '{-1.6, 0.6, 1.9, 3.1, 5.7, 8.4, 11.1};
    real offset;
    real landing;
    string what;
    logic [11:0] tag;
    logic [11:0] first;
    offset = offsets[step];
    what = $sformatf("fabric reset %0.2f ns from the ABORT write", offset);
    @(posedge hclk);
    landing = $realtime + 3.0 * hclk_period;
    #(1.0);
    tag = push_write(REG_EVENT, EVENT_ABORT);
    #(landing + offset - $realtime);
    hresetn = 1'b0;
    drive_chunk(craft_junk(2));
    @(posedge hclk);
    first = push_staged(1'b1, REG_CTRL, 32'h1);
    repeat (2) @(posedge hclk);
    #(0.7);
    hresetn = 1'b1;
    check_first_access(first, {what, ": CTRL write in the first cycle after release"});
    ahb_wait(tag);
    wait_events(what);
    ahb_expect(REG_CTRL, 32'h1, ALL, {what, ": CTRL"});
    run_tile(0, 0, what);
    check_totals(1, record_updates(0), 0, what);
    clear_all(what);
  endtask

  task automatic run_fabric_reset();
    power_on(1'b0, 1'b1);
    enable_engine();
    require_good_tile(0);
    run_case_tiles(0);
    run_tile(0, 0, "before the fabric resets");
    fabric_reset_mid_load(1);
    fabric_reset_mid_solve(3);
    clear_all("after fabric resets in traffic");
    fabric_reset_then_event();
    for (int step = 0; step < 7; step++)
      fabric_reset_in_abort(step);
    run_case_tiles(0);
  endtask

  task automatic end_of_run();
    repeat (300) @(posedge core_clk);
    if (!driver_idle())
      mismatch("matrix beats left unsent at the end of the run");
    if (expect_record.size() != 0)
      mismatch($sformatf("%0d expected solution packets never ended", expect_record.size()));
    finish_run();
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("case=%s", case_name))
      case_name = (test_name == "core_reset" || test_name == "fabric_reset") ? "reset_tile" : test_name;
    hclk_offset = 0.37 + 0.11 * (seed % 7);
    random_state[DRIVE_RANDOM] = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    random_state[SINK_RANDOM_STREAM] = 32'h7F4A_7C15 ^ (32'(seed) * 32'hC2B2_AE35);
    run_name = $sformatf("test=%s seed=%0d", test_name, seed);
    load_case(case_name);
    if (test_name == "update_counter")
      plan_update_counter();
    clocks_on = 1'b1;
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "diagonal": run_diagonal();
      "full": run_full();
      "chain": run_chain();
      "star", "single_columns", "bank_conflict": begin
        power_on(1'b0, 1'b1);
        enable_engine();
        run_case_tiles(0);
      end
      "malformed": run_malformed();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "update_counter": run_update_counter();
      default: give_up({"unknown test ", test_name});
    endcase
    end_of_run();
  end

endmodule
