module tb_fp;

  localparam int LATENCY = 3;

  logic        clk = 1'b0;
  logic [31:0] fms_p;
  logic [15:0] fms_v;
  logic [31:0] fms_x;
  logic [31:0] fms_result;
  logic [31:0] mul_p;
  logic [15:0] mul_r;
  logic [31:0] mul_result;

  fp_fms u_fms (
    .clk(clk),
    .p(fms_p),
    .v(fms_v),
    .x(fms_x),
    .result(fms_result)
  );

  fp_mul u_mul (
    .clk(clk),
    .p(mul_p),
    .r(mul_r),
    .result(mul_result)
  );

  always #1 clk = !clk;

  logic [31:0] fms_inputs_p[$];
  logic [15:0] fms_inputs_v[$];
  logic [31:0] fms_inputs_x[$];
  logic [31:0] fms_expected[$];
  logic [31:0] mul_inputs_p[$];
  logic [15:0] mul_inputs_r[$];
  logic [31:0] mul_expected[$];

  task automatic read_fms(input string path);
    int          file;
    int          count;
    logic [31:0] p;
    logic [15:0] v;
    logic [31:0] x;
    logic [31:0] expected;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    if ($fscanf(file, "%h\n", count) != 1) begin
      $fatal(1, "no count in %s", path);
    end
    while ($fscanf(file, "%h %h %h %h\n", p, v, x, expected) == 4) begin
      fms_inputs_p.push_back(p);
      fms_inputs_v.push_back(v);
      fms_inputs_x.push_back(x);
      fms_expected.push_back(expected);
    end
    $fclose(file);
    if (count == 0 || fms_expected.size() != count) begin
      $fatal(1, "%s holds %0d vectors, header says %0d", path, fms_expected.size(), count);
    end
  endtask

  task automatic read_mul(input string path);
    int          file;
    int          count;
    logic [31:0] p;
    logic [15:0] r;
    logic [31:0] expected;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    if ($fscanf(file, "%h\n", count) != 1) begin
      $fatal(1, "no count in %s", path);
    end
    while ($fscanf(file, "%h %h %h\n", p, r, expected) == 3) begin
      mul_inputs_p.push_back(p);
      mul_inputs_r.push_back(r);
      mul_expected.push_back(expected);
    end
    $fclose(file);
    if (count == 0 || mul_expected.size() != count) begin
      $fatal(1, "%s holds %0d vectors, header says %0d", path, mul_expected.size(), count);
    end
  endtask

  initial begin
    string fms_path;
    string mul_path;
    int    cycles;
    int    fms_checked;
    int    mul_checked;
    int    errors;
    int    index;

    if (!$value$plusargs("fms=%s", fms_path) || !$value$plusargs("mul=%s", mul_path)) begin
      $fatal(1, "usage: +fms=FILE +mul=FILE");
    end
    read_fms(fms_path);
    read_mul(mul_path);

    // one vector a cycle, results compared LATENCY cycles later
    fms_checked = 0;
    mul_checked = 0;
    errors = 0;
    cycles = fms_expected.size() > mul_expected.size() ? fms_expected.size() : mul_expected.size();
    for (int cycle = 0; cycle < cycles + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY && cycle - LATENCY < fms_expected.size()) begin
        index = cycle - LATENCY;
        fms_checked++;
        if (fms_result !== fms_expected[index]) begin
          errors++;
          if (errors <= 10) begin
            $display("fms mismatch: p %h v %h x %h got %h expected %h", fms_inputs_p[index], fms_inputs_v[index], fms_inputs_x[index], fms_result, fms_expected[index]);
          end
        end
      end
      if (cycle >= LATENCY && cycle - LATENCY < mul_expected.size()) begin
        index = cycle - LATENCY;
        mul_checked++;
        if (mul_result !== mul_expected[index]) begin
          errors++;
          if (errors <= 10) begin
            $display("mul mismatch: p %h r %h got %h expected %h", mul_inputs_p[index], mul_inputs_r[index], mul_result, mul_expected[index]);
          end
        end
      end
      if (cycle < fms_expected.size()) begin
        fms_p = fms_inputs_p[cycle];
        fms_v = fms_inputs_v[cycle];
        fms_x = fms_inputs_x[cycle];
      end
      if (cycle < mul_expected.size()) begin
        mul_p = mul_inputs_p[cycle];
        mul_r = mul_inputs_r[cycle];
      end
    end

    if (errors != 0 || fms_checked != fms_expected.size() || mul_checked != mul_expected.size()) begin
      $fatal(1, "FAIL: %0d mismatches, fms %0d checked, mul %0d checked", errors, fms_checked, mul_checked);
    end
    $display("PASS: fms %0d vectors, mul %0d vectors", fms_checked, mul_checked);
    $finish;
  end

endmodule
