module fp_mul (
  input  logic        clk,
  input  logic [31:0] p,
  input  logic [15:0] r,
  output logic [31:0] result
);

  function automatic logic [63:0] carry_save(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  // decode
  logic [7:0]  p_exponent;
  logic [7:0]  r_exponent;
  logic        p_zero;
  logic        r_zero;
  logic        p_inf;
  logic        r_inf;
  logic        any_nan;
  logic [23:0] p_mantissa;
  logic [7:0]  r_mantissa;

  assign p_exponent = p[30:23];
  assign r_exponent = r[14:7];
  assign p_zero = p_exponent == 8'd0;
  assign r_zero = r_exponent == 8'd0;
  assign p_inf = p_exponent == 8'hff && p[22:0] == 23'd0;
  assign r_inf = r_exponent == 8'hff && r[6:0] == 7'd0;
  assign any_nan = (p_exponent == 8'hff && !p_inf) || (r_exponent == 8'hff && !r_inf);
  assign p_mantissa = {1'b1, p[22:0]};
  assign r_mantissa = {1'b1, r[6:0]};

  // exact product as a carry-save tree over the eight rows of the 8-bit significand
  logic [7:0][31:0] rows;
  logic [63:0]      level1_a;
  logic [63:0]      level1_b;
  logic [63:0]      level2_a;
  logic [63:0]      level2_b;
  logic [63:0]      level3;
  logic [63:0]      level4;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rows[i] = r_mantissa[i] ? {8'd0, p_mantissa} << i : 32'd0;
    end
  end

  assign level1_a = carry_save(rows[0], rows[1], rows[2]);
  assign level1_b = carry_save(rows[3], rows[4], rows[5]);
  assign level2_a = carry_save(level1_a[31:0], level1_a[63:32], level1_b[31:0]);
  assign level2_b = carry_save(level1_b[63:32], rows[6], rows[7]);
  assign level3 = carry_save(level2_a[31:0], level2_a[63:32], level2_b[31:0]);
  assign level4 = carry_save(level3[31:0], level3[63:32], level2_b[63:32]);

  logic [31:0] s1_product;
  logic [9:0]  s1_exponent;
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;

  always_ff @(posedge clk) begin
    s1_product <= level4[31:0] + level4[63:32];
    s1_exponent <= {2'd0, p_exponent} + {2'd0, r_exponent} - 10'd127;
    s1_sign <= p[31] ^ r[15];
    s1_nan <= any_nan || (p_inf && r_zero) || (r_inf && p_zero);
    s1_inf <= p_inf || r_inf;
    s1_zero <= p_zero || r_zero;
  end

  // normalize and round
  logic        top;
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;
  logic        round_up;

  assign top = s1_product[31];
  assign fraction = top ? s1_product[30:8] : s1_product[29:7];
  assign guard = top ? s1_product[7] : s1_product[6];
  assign sticky = top ? s1_product[6:0] != 7'd0 : s1_product[5:0] != 6'd0;
  assign round_up = guard && (sticky || fraction[0]);

  logic [22:0] s2_fraction;
  logic [9:0]  s2_exponent;
  logic        s2_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;

  always_ff @(posedge clk) begin
    s2_fraction <= fraction + {22'd0, round_up};
    s2_exponent <= s1_exponent + {9'd0, top} + {9'd0, round_up && fraction == 23'h7fffff};
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_zero <= s1_zero;
  end

  // pack
  logic overflow;
  logic underflow;

  assign overflow = !s2_exponent[9] && s2_exponent[8:0] >= 9'd255;
  assign underflow = s2_exponent[9] || s2_exponent == 10'd0;

  always_ff @(posedge clk) begin
    if (s2_nan) begin
      result <= 32'h7fc00000;
    end else if (s2_inf || (overflow && !s2_zero)) begin
      result <= {s2_sign, 8'hff, 23'd0};
    end else if (s2_zero || underflow) begin
      result <= {s2_sign, 31'd0};
    end else begin
      result <= {s2_sign, s2_exponent[7:0], s2_fraction};
    end
  end

endmodule
