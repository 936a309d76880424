module update_lane (
  input  logic        clk,
  input  logic        rst,

  input  logic        issue_valid,
  input  logic [28:0] issue_entry,

  output logic        read_valid,
  output logic [3:0]  read_slot,
  input  logic [31:0] read_x,

  output logic [1:0]  operand_bank,
  input  logic [63:0] operand,

  output logic        writeback_valid,
  output logic [8:0]  writeback_row,
  output logic [63:0] writeback_data,

  output logic        ready_valid,
  output logic [8:0]  ready_row,
  output logic        underflow,
  output logic        busy
);

  logic        d1_valid;
  logic [8:0]  d1_row;
  logic [15:0] d1_value;
  logic [3:0]  d1_slot;

  logic        d2_valid;
  logic [8:0]  d2_row;
  logic [15:0] d2_value;
  logic [31:0] d2_x;

  logic        d3_valid;
  logic [8:0]  d3_row;
  logic [15:0] d3_value;
  logic [31:0] d3_x;
  logic [31:0] d3_sum;
  logic [15:0] d3_reciprocal;
  logic [8:0]  d3_degree;

  logic [6:4]       late_valid;
  logic [6:4][8:0]  late_row;
  logic [6:4][15:0] late_reciprocal;
  logic [6:4][8:0]  late_degree;
  logic [6:4]       late_ready;
  logic [6:4]       late_underflow;

  logic        d6_valid;
  logic [8:0]  d6_row;
  logic [15:0] d6_reciprocal;
  logic [8:0]  d6_degree;
  logic        d6_ready;
  logic        d6_underflow;
  logic [31:0] d6_sum;

  // d1: register file and bank read
  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    d1_row <= issue_entry[8:0];
    d1_value <= issue_entry[24:9];
    d1_slot <= issue_entry[28:25];
  end

  assign read_valid = d1_valid;
  assign read_slot = d1_slot;

  // d2: operand through the forwarding mux
  always_ff @(posedge clk) begin
    if (rst) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    d2_row <= d1_row;
    d2_value <= d1_value;
    d2_x <= read_x;
  end

  assign operand_bank = d2_row[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      d3_valid <= 1'b0;
    end else begin
      d3_valid <= d2_valid;
    end
  end

  always_ff @(posedge clk) begin
    d3_row <= d2_row;
    d3_value <= d2_value;
    d3_x <= d2_x;
    d3_sum <= operand[31:0];
    d3_reciprocal <= operand[47:32];
    d3_degree <= operand[56:48];
  end

  // d3 to d5: fused multiply-subtract
  fp_fms u_fms (
    .clk    (clk),
    .p      (d3_sum),
    .v      (d3_value),
    .x      (d3_x),
    .result (d6_sum)
  );

  // in-degree decrement, held at zero on underflow
  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid <= '0;
    end else begin
      late_valid <= {late_valid[5:4], d3_valid};
    end
  end

  always_ff @(posedge clk) begin
    late_row <= {late_row[5:4], d3_row};
    late_reciprocal <= {late_reciprocal[5:4], d3_reciprocal};
    late_degree <= {late_degree[5:4], (d3_degree == '0) ? 9'd0 : d3_degree - 9'd1};
    late_ready <= {late_ready[5:4], d3_degree == 9'd1};
    late_underflow <= {late_underflow[5:4], d3_degree == '0};
  end

  assign d6_valid = late_valid[6];
  assign d6_row = late_row[6];
  assign d6_reciprocal = late_reciprocal[6];
  assign d6_degree = late_degree[6];
  assign d6_ready = late_ready[6];
  assign d6_underflow = late_underflow[6];

  // d6: write-back and zero detection
  assign writeback_valid = d6_valid;
  assign writeback_row = d6_row;
  assign writeback_data = {7'd0, d6_degree, d6_reciprocal, d6_sum};

  assign ready_valid = d6_valid && d6_ready;
  assign ready_row = d6_row;
  assign underflow = d6_valid && d6_underflow;

  assign busy = d1_valid || d2_valid || d3_valid || (|late_valid);

endmodule
