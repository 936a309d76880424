module cycles_top;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 4;

  localparam int MAX_BEATS = 16384;
  localparam int IDLE_CYCLES = 200;
  localparam int CYCLE_LIMIT = 400000;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.625 core_clk = ~core_clk;

  initial begin
    #0.31;
    forever #1.25 hclk = ~hclk;
  end

  // ports
  logic [255:0] mat_tdata = '0;
  logic         mat_tvalid = 1'b0;
  logic         mat_tlast = 1'b0;
  logic         mat_tuser = 1'b0;
  logic         mat_tready;
  logic [255:0] sol_tdata;
  logic         sol_tvalid;
  logic         sol_tlast;
  logic         sol_tready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [15:0]  scan_out;

  kielder_sptrsv #(
    .LANES (LANES)
  ) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .mat_tdata     (mat_tdata),
    .mat_tvalid    (mat_tvalid),
    .mat_tlast     (mat_tlast),
    .mat_tuser     (mat_tuser),
    .mat_tready    (mat_tready),
    .sol_tdata     (sol_tdata),
    .sol_tvalid    (sol_tvalid),
    .sol_tlast     (sol_tlast),
    .sol_tready    (sol_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // case stream
  logic [259:0] beats [MAX_BEATS];
  int beat_total = 0;
  int next_beat = 0;
  int out_file;
  bit driving = 1'b0;

  initial begin
    string case_path;
    string out_path;
    int in_file;
    string line;
    if (!$value$plusargs("case=%s", case_path) || !$value$plusargs("out=%s", out_path)) begin
      $display("ERROR usage: +case=NAME.in.hex +out=TRACE");
      $fatal(1);
    end
    in_file = $fopen(case_path, "r");
    if (in_file == 0) begin
      $display("ERROR cannot read %s", case_path);
      $fatal(1);
    end
    while ($fgets(line, in_file) > 0) begin
      logic [259:0] word;
      if (line.len() < 65 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h", word) != 1) begin
        $display("ERROR bad line in %s: %s", case_path, line);
        $fatal(1);
      end
      if (beat_total == MAX_BEATS) begin
        $display("ERROR %s holds more than %0d beats", case_path, MAX_BEATS);
        $fatal(1);
      end
      beats[beat_total] = word;
      beat_total++;
    end
    $fclose(in_file);
    out_file = $fopen(out_path, "w");
    $fdisplay(out_file, "lanes %0d beats %0d", LANES, beat_total);

    // resets, then CTRL.ENABLE by one AHB write
    repeat (6) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (4) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (4) @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_haddr <= 12'h004;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= 32'h1;
    wait (dut.enable);
    @(posedge core_clk);
    driving <= 1'b1;
  end

  // beats back to back, each held until accepted
  always @(posedge core_clk) begin
    if (driving) begin
      int index;
      index = next_beat + int'(mat_tvalid && mat_tready);
      next_beat <= index;
      if (index < beat_total) begin
        mat_tvalid <= 1'b1;
        mat_tlast <= beats[index][257];
        mat_tuser <= beats[index][256];
        mat_tdata <= beats[index][255:0];
      end else begin
        mat_tvalid <= 1'b0;
        mat_tlast <= 1'b0;
        mat_tuser <= 1'b0;
      end
    end
  end

  // events of core cycle "cycle", sampled in the middle of the cycle
  longint cycle = 0;
  int quiet = 0;
  bit was_solving = 1'b0;
  int slot_column [16];
  int d1_column [LANES][8];

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if (dut.stall) begin
        $fdisplay(out_file, "stall %0d", cycle);
      end
      if (dut.solving && !was_solving) begin
        $fdisplay(out_file, "start %0d", cycle);
      end
      was_solving = dut.solving;
      if (dut.u_loader.error) begin
        $fdisplay(out_file, "error %0d %0d", cycle, dut.u_loader.error_code);
      end
      if (dut.solve_error) begin
        $fdisplay(out_file, "error %0d %0d", cycle, dut.solve_error_code);
      end
      if (mat_tvalid && mat_tready && mat_tlast) begin
        $fdisplay(out_file, "matrix_last %0d", cycle);
      end

      // d6 write-back, column carried from d1 five cycles back
      for (int k = 0; k < LANES; k++) begin
        if (dut.writeback_valid[k]) begin
          $fdisplay(out_file, "update %0d %0d %0d %0d", cycle, k, dut.writeback_row[k],
                    d1_column[k][int'((cycle + 3) % 8)]);
        end
        d1_column[k][int'(cycle % 8)] = dut.lane_reading[k] ? slot_column[dut.lane_slot[k]] : -1;
      end

      // s6 results, lane 0 first
      for (int s = 0; s < 2; s++) begin
        if (dut.pair_valid[s]) begin
          $fdisplay(out_file, "solution %0d %0d %08x", cycle, dut.pair_row[s], dut.pair_x[s]);
        end
        if (dut.entry_write[s]) begin
          slot_column[dut.entry_slot[s]] = int'(dut.pair_row[s]);
        end
      end

      if (dut.u_axis_out.push) begin
        if (dut.u_axis_out.push_last) begin
          $fdisplay(out_file, "beat %0d %0d last", cycle, $countones(dut.u_axis_out.push_valid));
        end else begin
          $fdisplay(out_file, "beat %0d %0d", cycle, $countones(dut.u_axis_out.push_valid));
        end
      end
      if (dut.finish) begin
        $fdisplay(out_file, "done %0d", cycle);
      end
      if (sol_tvalid && sol_tready && sol_tlast) begin
        $fdisplay(out_file, "solution_last %0d", cycle);
      end

      // end once the stream is used up and the engine has been idle a while
      if (driving && next_beat >= beat_total && !mat_tvalid && !dut.load_busy && !dut.solving && !sol_tvalid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (quiet == IDLE_CYCLES) begin
        $fdisplay(out_file, "end %0d", cycle);
        $fclose(out_file);
        $finish;
      end
    end
    if (cycle > longint'(CYCLE_LIMIT)) begin
      $fdisplay(out_file, "timeout %0d", cycle);
      $fclose(out_file);
      $finish;
    end
  end

endmodule
