module reset_x_top #(
  parameter logic [31:0] ID_VALUE
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 4096;
  localparam int SETTLE_HCLK = 4;
  localparam int RESET_HCLK = 20;
  localparam int AHB_LIMIT = 32;
  localparam int REPORT_LIMIT = 20;
  localparam logic [11:0] UNMAPPED_ADDRESS = 12'h024;

  // from version 2 of ID on, an unmapped word is answered with ERROR
  localparam logic UNMAPPED_ERROR = ID_VALUE[15:8] >= 8'h02;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;

  always #0.625 core_clk = ~core_clk;

  initial begin
    #0.31;
    forever #1.25 hclk = ~hclk;
  end

  // ports, inputs at their idle values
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

  kielder_sptrsv dut (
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

  // findings
  int findings = 0;
  int reported = 0;
  string phase = "power-up";
  string shown [REPORT_LIMIT];

  // a finding already shown in this phase is counted but not printed again
  function automatic void finding(string text);
    findings++;
    for (int k = 0; k < reported; k++) begin
      if (shown[k] == {phase, ": ", text}) begin
        return;
      end
    end
    if (reported < REPORT_LIMIT) begin
      shown[reported] = {phase, ": ", text};
      reported++;
      $display("RESET_X %t [%s] %s", $realtime, phase, text);
    end
  endfunction

  // Icarus 13 can answer $isunknown of a concatenation of nets wrongly, so the reduction is used
  function automatic bit unknown(logic [259:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void watch(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      finding($sformatf("%s is %b", name, value));
    end
  endfunction

  // output watch, sampled away from every clock edge
  real known_from = -1.0;
  real core_clear_from = -1.0;
  real fabric_set_from = -1.0;
  longint samples = 0;

  initial begin
    #0.05;
    forever begin
      if (known_from >= 0.0 && $realtime >= known_from) begin
        samples++;
        watch("mat_tready", mat_tready);
        watch("sol_tvalid", sol_tvalid);
        watch("sol_tlast", sol_tlast);
        watch("ahb_hreadyout", ahb_hreadyout);
        watch("ahb_hresp", ahb_hresp);
        for (int k = 0; k < 16; k++) begin
          watch($sformatf("scan_out[%0d]", k), scan_out[k]);
        end
      end
      if (core_clear_from >= 0.0 && $realtime >= core_clear_from && (mat_tready !== 1'b0 || sol_tvalid !== 1'b0)) begin
        finding($sformatf("core reset held but mat_tready=%b sol_tvalid=%b", mat_tready, sol_tvalid));
      end
      if (fabric_set_from >= 0.0 && $realtime >= fabric_set_from && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        finding($sformatf("hresetn held but ahb_hreadyout=%b ahb_hresp=%b", ahb_hreadyout, ahb_hresp));
      end
      #0.125;
    end
  end

  // solution beats
  int solution_beats = 0;
  int final_beats = 0;

  always @(posedge core_clk) begin
    if (sol_tvalid === 1'b1 && sol_tready) begin
      solution_beats++;
      for (int k = 0; k < 4; k++) begin
        if (sol_tdata[64*k+63] !== 1'b0 && sol_tdata[64*k+63] !== 1'b1) begin
          finding($sformatf("sol_tdata pair %0d valid bit unknown", k));
        end else if (sol_tdata[64*k+63] && unknown(260'(sol_tdata[64*k +: 64]))) begin
          finding($sformatf("sol_tdata pair %0d valid but unknown: %h", k, sol_tdata[64*k +: 64]));
        end
      end
      if (sol_tlast === 1'b1) begin
        final_beats++;
      end
    end
  end

  // resets
  task automatic assert_core();
    core_rst_n <= 1'b0;
    core_clear_from = $realtime + 0.05;
  endtask

  task automatic release_core();
    core_clear_from = -1.0;
    core_rst_n <= 1'b1;
  endtask

  task automatic assert_fabric();
    hresetn <= 1'b0;
    fabric_set_from = $realtime + 0.05;
  endtask

  task automatic release_fabric();
    fabric_set_from = -1.0;
    hresetn <= 1'b1;
  endtask

  // AHB-Lite master, one transfer at a time, to mapped words only, so every cycle is OKAY
  task automatic ahb_wait_ready();
    int cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
      if (ahb_hresp !== 1'b0) begin
        finding($sformatf("ahb_hresp=%b in a transfer to a mapped word", ahb_hresp));
      end
    end while (ahb_hreadyout !== 1'b1 && cycles < AHB_LIMIT);
    if (ahb_hreadyout !== 1'b1) begin
      finding($sformatf("AHB transfer not finished within %0d hclk cycles", AHB_LIMIT));
    end
  endtask

  task automatic ahb_address(input logic [11:0] address, input logic write);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
  endtask

  task automatic ahb_idle();
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_address(address, 1'b1);
    ahb_wait_ready();
    ahb_idle();
    ahb_hwdata = data;
    ahb_wait_ready();
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_address(address, 1'b0);
    ahb_wait_ready();
    ahb_idle();
    ahb_wait_ready();
    data = ahb_hrdata;
  endtask

  task automatic check_registers(input logic expect_enable);
    logic [31:0] value;
    ahb_read(12'h000, value);
    if (value !== ID_VALUE) begin
      finding($sformatf("ID reads %h", value));
    end
    ahb_read(12'h004, value);
    if (value !== {31'd0, expect_enable}) begin
      finding($sformatf("CTRL reads %h, expected ENABLE=%b", value, expect_enable));
    end
    ahb_read(12'h00C, value);
    if (unknown(260'(value))) begin
      finding($sformatf("STATUS reads %h", value));
    end
  endtask

  // matrix stream
  logic [259:0] beats [MAX_BEATS];
  int beat_total = 0;
  int accepted = 0;

  // eight rows, each but the first depending on the one before with L = 0.5, b = 1 and r = 1
  localparam int CHAIN_ROWS = 8;

  task automatic build_chain();
    logic [31:0] slots [2*CHAIN_ROWS];
    int count = 0;
    beats[0] = {2'b01, 256'(CHAIN_ROWS - 1) << 16 | 256'(CHAIN_ROWS)};
    for (int row = 0; row < CHAIN_ROWS; row++) begin
      logic [8:0] degree;
      degree = row == 0 ? 9'd0 : 9'd1;
      if (row % 4 == 0) begin
        beats[1 + row / 4] = '0;
      end
      beats[1 + row / 4][64*(row%4) +: 64] = {7'd0, degree, 16'h3F80, 32'h3F80_0000};
    end
    for (int column = 0; column < CHAIN_ROWS; column++) begin
      slots[count++] = {2'b10, 5'd0, 9'(column), 4'd0, 12'(column < CHAIN_ROWS - 1)};
      if (column < CHAIN_ROWS - 1) begin
        slots[count++] = {2'b01, 5'd0, 9'(column + 1), 16'h3F00};
      end
    end
    beat_total = 1 + (CHAIN_ROWS + 3) / 4;
    for (int slot = 0; slot < count; slot++) begin
      if (slot % 8 == 0) begin
        beats[beat_total + slot / 8] = '0;
      end
      beats[beat_total + slot / 8][32*(slot%8) +: 32] = slots[slot];
    end
    beat_total += (count + 7) / 8;
    beats[beat_total - 1][257] = 1'b1;
  endtask

  task automatic send_tile();
    accepted = 0;
    for (int index = 0; index < beat_total; index++) begin
      #0.1;
      mat_tvalid = 1'b1;
      mat_tlast = beats[index][257];
      mat_tuser = beats[index][256];
      mat_tdata = beats[index][255:0];
      do @(posedge core_clk); while (mat_tready !== 1'b1);
      accepted++;
    end
    #0.1;
    mat_tvalid = 1'b0;
    mat_tlast = 1'b0;
    mat_tuser = 1'b0;
  endtask

  // allowances for one tile in core cycles and for the whole run in ns
  int tile_limit = 0;
  real run_limit = 0.0;

  task automatic expect_final(input int count);
    int cycles = 0;
    while (final_beats < count && cycles < tile_limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (final_beats < count) begin
      finding($sformatf("no final solution beat within %0d cycles (%0d of %0d seen)", tile_limit, final_beats, count));
    end
  endtask

  task automatic wait_accepted(input int count);
    while (accepted < count) @(posedge core_clk);
    #0.2;
  endtask

  // sequence
  initial begin
    string tile_path;
    logic [31:0] ignored;
    int finals;

    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("tile=%s", tile_path)) begin
      $readmemh(tile_path, beats);
      while (beat_total < MAX_BEATS && !unknown(beats[beat_total])) begin
        beat_total++;
      end
    end else begin
      tile_path = "chain tile";
      build_chain();
    end
    if (beat_total < 4 || !beats[0][256] || !beats[beat_total-1][257]) begin
      $display("RESET_X FAIL: %s holds no whole tile (%0d beats)", tile_path, beat_total);
      $fatal(1);
    end
    tile_limit = 400 + 10 * beat_total;
    run_limit = 2000.0 + 800.0 * real'(beat_total);

    // both resets from an unknown start
    repeat (3) @(posedge hclk);
    #0.2;
    assert_core();
    assert_fabric();
    known_from = $realtime + SETTLE_HCLK * 2.5;
    repeat (RESET_HCLK) @(posedge hclk);
    #0.2;
    release_fabric();
    repeat (7) @(posedge core_clk);
    #0.2;
    release_core();
    repeat (8) @(posedge hclk);
    phase = "after power-up";
    check_registers(1'b0);

    // a whole tile
    phase = "first tile";
    ahb_write(12'h004, 32'h1);
    repeat (8) @(posedge core_clk);
    send_tile();
    expect_final(1);
    finals = final_beats;

    // core reset alone in the matrix stream
    phase = "core reset mid-load";
    accepted = 0;
    fork
      send_tile();
      begin
        wait_accepted(beat_total / 2);
        assert_core();
        repeat (2 * RESET_HCLK) @(posedge core_clk);
        #0.3;
        release_core();
      end
    join
    phase = "after core reset mid-load";
    check_registers(1'b1);
    send_tile();
    expect_final(finals + 1);
    finals = final_beats;

    // core reset alone in the solution stream
    // the consumer stalls, so the reset meets a waiting beat and a stopped solve clock
    phase = "core reset mid-solution";
    send_tile();
    sol_tready = 1'b0;
    while (sol_tvalid !== 1'b1) @(posedge core_clk);
    repeat (8) @(posedge core_clk);
    #0.3;
    if (sol_tvalid !== 1'b1) begin
      finding("no solution beat waiting before the core reset");
    end
    assert_core();
    repeat (2 * RESET_HCLK) @(posedge core_clk);
    #0.3;
    release_core();
    repeat (4) @(posedge core_clk);
    #0.1;
    sol_tready = 1'b1;
    phase = "after core reset mid-solution";
    check_registers(1'b1);
    finals = final_beats;
    send_tile();
    expect_final(finals + 1);
    finals = final_beats;

    // fabric reset alone in the matrix stream and an AHB read wait state
    phase = "fabric reset mid-load";
    accepted = 0;
    fork
      send_tile();
      begin
        wait_accepted(beat_total / 2);
        fork
          ahb_read(12'h00C, ignored);
          begin
            @(negedge ahb_hreadyout);
            #0.4;
            assert_fabric();
          end
        join
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        repeat (RESET_HCLK) @(posedge hclk);
        #0.2;
        release_fabric();
      end
    join
    expect_final(finals + 1);
    finals = final_beats;
    phase = "after fabric reset mid-load";
    repeat (8) @(posedge hclk);
    check_registers(1'b0);
    ahb_write(12'h004, 32'h1);
    repeat (8) @(posedge core_clk);
    send_tile();
    expect_final(finals + 1);

    // fabric reset in the first response cycle of a read of an unmapped word
    // release 1.0 is in its read wait state there, with ahb_hresp low
    phase = "fabric reset in a response";
    ahb_address(UNMAPPED_ADDRESS, 1'b0);
    @(posedge hclk);
    ahb_idle();
    #0.2;
    if (ahb_hreadyout !== 1'b0 || ahb_hresp !== UNMAPPED_ERROR) begin
      finding($sformatf("first response cycle has ahb_hreadyout=%b ahb_hresp=%b, expected 0 and %b",
                        ahb_hreadyout, ahb_hresp, UNMAPPED_ERROR));
    end
    #0.1;
    assert_fabric();
    repeat (RESET_HCLK) @(posedge hclk);
    #0.2;
    release_fabric();

    // the first read is sampled before the synchronizer releases, so it is held
    phase = "after fabric reset in a response";
    check_registers(1'b0);

    phase = "end";
    if (samples == 0) begin
      finding("no output sample taken");
    end
    if (findings == 0) begin
      $display("RESET_X PASS: %s, %0d samples, outputs known from %0d hclk cycles after the first reset, %0d solution beats, %0d final",
               tile_path, samples, SETTLE_HCLK, solution_beats, final_beats);
      $finish;
    end
    $display("RESET_X FAIL: %0d findings", findings);
    $fatal(1);
  end

  initial begin
    wait (run_limit > 0.0);
    #(run_limit);
    $display("RESET_X FAIL: time-out in phase %s with %0d findings", phase, findings);
    $fatal(1);
  end

endmodule
