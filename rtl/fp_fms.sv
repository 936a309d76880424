module fp_fms (
  input  logic        clk,
  input  logic [31:0] p,
  input  logic [15:0] v,
  input  logic [31:0] x,
  output logic [31:0] result
);

  // The addend is aligned in a 60-bit window whose unit is the product LSB / 2. Position 0
  // holds the sticky OR of addend bits shifted below position 1. An addend more than 35
  // positions above the product is clamped there, which still rounds exactly because the
  // product then lies wholly below its guard bit.

  function automatic logic [5:0] leading_zeros(input logic [63:0] value);
    logic [31:0]      any;
    logic [31:0][5:0] count;
    for (int i = 0; i < 32; i++) begin
      any[i] = value[63 - 2 * i] | value[62 - 2 * i];
      count[i] = {5'd0, ~value[63 - 2 * i]};
    end
    for (int width = 2; width < 64; width *= 2) begin
      for (int i = 0; i < 64 / (2 * width); i++) begin
        count[i] = any[2 * i] ? count[2 * i] : (count[2 * i + 1] | 6'(width));
        any[i] = any[2 * i] | any[2 * i + 1];
      end
    end
    return count[0];
  endfunction

  function automatic logic [63:0] carry_save(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [4:0] trailing_zeros(input logic [23:0] value);
    trailing_zeros = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (value[i]) begin
        trailing_zeros = 5'(i);
      end
    end
  endfunction

  // decode
  logic [7:0] p_exponent;
  logic [7:0] v_exponent;
  logic [7:0] x_exponent;
  logic       p_zero;
  logic       v_zero;
  logic       x_zero;
  logic       p_inf;
  logic       v_inf;
  logic       x_inf;
  logic       any_nan;
  logic       product_sign;

  assign p_exponent = p[30:23];
  assign v_exponent = v[14:7];
  assign x_exponent = x[30:23];
  assign p_zero = p_exponent == 8'd0;
  assign v_zero = v_exponent == 8'd0;
  assign x_zero = x_exponent == 8'd0;
  assign p_inf = p_exponent == 8'hff && p[22:0] == 23'd0;
  assign v_inf = v_exponent == 8'hff && v[6:0] == 7'd0;
  assign x_inf = x_exponent == 8'hff && x[22:0] == 23'd0;
  assign any_nan = (p_exponent == 8'hff && !p_inf) || (v_exponent == 8'hff && !v_inf) || (x_exponent == 8'hff && !x_inf);
  assign product_sign = v[15] ^ x[31];

  // specials
  logic s1_nan;
  logic s1_inf;
  logic s1_inf_sign;
  logic product_inf;

  assign product_inf = v_inf || x_inf;

  always_ff @(posedge clk) begin
    s1_nan <= any_nan || (v_inf && x_zero) || (x_inf && v_zero) || (p_inf && product_inf && p[31] == product_sign);
    s1_inf <= p_inf || product_inf;
    s1_inf_sign <= p_inf ? p[31] : !product_sign;
  end

  // significands
  logic [23:0] p_mantissa;
  logic [7:0]  v_mantissa;
  logic [23:0] x_mantissa;
  logic [31:0] s1_product;

  // A zero product operand is left ungated to keep it off the multiplier path. With p
  // nonzero the addend is then clamped, and the stray product rounds away below its guard bit.
  assign p_mantissa = p_zero ? 24'd0 : {1'b1, p[22:0]};
  assign v_mantissa = {1'b1, v[6:0]};
  assign x_mantissa = {1'b1, x[22:0]};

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
      rows[i] = v_mantissa[i] ? {8'd0, x_mantissa} << i : 32'd0;
    end
  end

  assign level1_a = carry_save(rows[0], rows[1], rows[2]);
  assign level1_b = carry_save(rows[3], rows[4], rows[5]);
  assign level2_a = carry_save(level1_a[31:0], level1_a[63:32], level1_b[31:0]);
  assign level2_b = carry_save(level1_b[63:32], rows[6], rows[7]);
  assign level3 = carry_save(level2_a[31:0], level2_a[63:32], level2_b[31:0]);
  assign level4 = carry_save(level3[31:0], level3[63:32], level2_b[63:32]);

  always_ff @(posedge clk) begin
    s1_product <= level4[31:0] + level4[63:32];
  end

  // alignment shift and exponent base
  logic        product_zero;
  logic [10:0] shift_raw;
  logic        clamp;
  logic [5:0]  shift;
  logic [10:0] exponent_base;
  logic [4:0]  addend_trailing;
  logic [57:0] addend_shifted;
  logic        addend_sticky;

  assign product_zero = v_zero || x_zero;
  assign shift_raw = {3'd0, v_exponent} + {3'd0, x_exponent} - {3'd0, p_exponent} - 11'd100;
  assign clamp = !p_zero && (shift_raw[10] || product_zero);

  always_comb begin
    if (shift_raw[10] || product_zero) begin
      shift = 6'd0;
    end else if (shift_raw[9:6] != 4'd0) begin
      shift = 6'd63;
    end else begin
      shift = shift_raw[5:0];
    end
  end

  assign exponent_base = clamp ? {3'd0, p_exponent} + 11'd1 : {3'd0, v_exponent} + {3'd0, x_exponent} - 11'd99;
  assign addend_trailing = trailing_zeros(p_mantissa);
  assign addend_shifted = {p_mantissa, 34'd0} >> shift;
  assign addend_sticky = !p_zero && {1'b0, shift} >= 7'd35 + {2'd0, addend_trailing};

  logic [58:0] s1_addend;
  logic        s1_subtract;
  logic        s1_sign;
  logic        s1_both_zero;
  logic        s1_zero_sign;
  logic [10:0] s1_exponent_base;

  always_ff @(posedge clk) begin
    s1_addend <= {addend_shifted, addend_sticky};
    s1_subtract <= p[31] == product_sign;
    s1_sign <= p[31];
    s1_both_zero <= p_zero && product_zero;
    s1_zero_sign <= p_zero && product_zero && p[31] && !product_sign;
    s1_exponent_base <= exponent_base;
  end

  // add or subtract, then magnitude
  logic [60:0] addend_wide;
  logic [60:0] product_wide;
  logic [60:0] first_sum;
  logic [59:0] reverse_difference;
  logic [59:0] magnitude;
  logic        negative;

  assign addend_wide = {2'd0, s1_addend};
  assign product_wide = {28'd0, s1_product, 1'b0};
  assign first_sum = addend_wide + (s1_subtract ? ~product_wide : product_wide) + {60'd0, s1_subtract};
  assign reverse_difference = product_wide[59:0] - addend_wide[59:0];
  assign negative = first_sum[60];
  assign magnitude = negative ? reverse_difference : first_sum[59:0];

  logic [59:0] s2_magnitude;
  logic [5:0]  s2_shift;
  logic        s2_zero;
  logic        s2_sign;
  logic        s2_zero_sign;
  logic [10:0] s2_exponent_base;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;

  // count both candidates, so the selection is off the adder-to-count path
  always_ff @(posedge clk) begin
    s2_magnitude <= magnitude;
    s2_shift <= negative ? leading_zeros({reverse_difference, 4'd0}) : leading_zeros({first_sum[59:0], 4'd0});
    s2_zero <= s1_both_zero || first_sum[59:0] == 60'd0;
    s2_sign <= s1_sign ^ negative;
    s2_zero_sign <= s1_zero_sign;
    s2_exponent_base <= s1_exponent_base;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
  end

  // normalize and round
  logic [23:0] leading;
  logic        sticky;
  logic        round_up;
  logic [23:0] incremented;
  logic [22:0] fraction;
  logic        carry;

  // fraction in [23:1] and guard in [0], the hidden bit is dropped
  assign leading = 24'((s2_magnitude << s2_shift) >> 35);
  assign sticky = (s2_magnitude[34:0] & (35'h7ffffffff >> s2_shift)) != 35'd0;
  assign round_up = leading[0] && (sticky || leading[1]);
  assign incremented = {1'b0, leading[23:1]} + 24'd1;
  assign fraction = round_up ? incremented[22:0] : leading[23:1];
  assign carry = round_up && incremented[23];

  // exponent for both outcomes of the rounding carry
  logic [10:0] exponent_low;
  logic [10:0] exponent_high;
  logic        overflow_low;
  logic        overflow_high;
  logic        underflow_low;
  logic        underflow_high;
  logic [7:0]  exponent;
  logic        overflow;
  logic        underflow;

  assign exponent_low = s2_exponent_base - {5'd0, s2_shift};
  assign exponent_high = exponent_low + 11'd1;
  assign overflow_low = !exponent_low[10] && exponent_low[9:0] >= 10'd255;
  assign overflow_high = !exponent_high[10] && exponent_high[9:0] >= 10'd255;
  assign underflow_low = exponent_low[10] || exponent_low == 11'd0;
  assign underflow_high = exponent_high[10] || exponent_high == 11'd0;
  assign exponent = carry ? exponent_high[7:0] : exponent_low[7:0];
  assign overflow = carry ? overflow_high : overflow_low;
  assign underflow = carry ? underflow_high : underflow_low;

  // pack
  always_ff @(posedge clk) begin
    if (s2_nan) begin
      result <= 32'h7fc00000;
    end else if (s2_inf) begin
      result <= {s2_inf_sign, 8'hff, 23'd0};
    end else if (s2_zero) begin
      result <= {s2_zero_sign, 31'd0};
    end else if (overflow) begin
      result <= {s2_sign, 8'hff, 23'd0};
    end else if (underflow) begin
      result <= {s2_sign, 31'd0};
    end else begin
      result <= {s2_sign, exponent, fraction};
    end
  end

endmodule
