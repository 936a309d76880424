module axis_out (
  input  logic             clk,
  input  logic             gclk,
  input  logic             rst_n,

  input  logic [1:0]       pair_valid,
  input  logic [1:0][8:0]  pair_row,
  input  logic [1:0][31:0] pair_x,
  input  logic             final_push,
  input  logic             flush,

  output logic             stall,
  output logic             tile_end,

  output logic [255:0]     sol_tdata,
  output logic             sol_tvalid,
  output logic             sol_tlast,
  input  logic             sol_tready
);

  // new pairs of this cycle, lane 0 first
  logic [1:0]  arriving;
  logic [8:0]  first_row;
  logic [31:0] first_x;

  assign arriving = 2'(pair_valid[0]) + 2'(pair_valid[1]);
  assign first_row = pair_valid[0] ? pair_row[0] : pair_row[1];
  assign first_x = pair_valid[0] ? pair_x[0] : pair_x[1];

  // packer
  logic [2:0]       held;
  logic [3:0][8:0]  held_row;
  logic [3:0][31:0] held_x;
  logic [3:0]       total;
  logic             full_push;

  assign total = 4'(held) + 4'(arriving);
  assign full_push = total > 4'd4;

  always_ff @(posedge gclk) begin
    if (!rst_n || flush || final_push) begin
      held <= '0;
    end else if (full_push) begin
      held <= 3'(total - 4'd4);
    end else begin
      held <= 3'(total);
    end
  end

  always_ff @(posedge gclk) begin
    if (full_push) begin
      if (held == 3'd4) begin
        held_row[0] <= first_row;
        held_x[0] <= first_x;
        held_row[1] <= pair_row[1];
        held_x[1] <= pair_x[1];
      end else begin
        held_row[0] <= pair_row[1];
        held_x[0] <= pair_x[1];
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (arriving != 2'd0 && 3'(p) == held) begin
          held_row[p] <= first_row;
          held_x[p] <= first_x;
        end else if (arriving == 2'd2 && 3'(p) == held + 3'd1) begin
          held_row[p] <= pair_row[1];
          held_x[p] <= pair_x[1];
        end
      end
    end
  end

  // beat offered to the skid buffer, only in cycles without stall
  logic             push;
  logic [3:0]       push_valid;
  logic [3:0][8:0]  push_row;
  logic [3:0][31:0] push_x;
  logic             push_last;

  assign push = !stall && (final_push || (full_push && !flush));
  assign push_last = final_push;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (final_push) begin
        push_valid[p] = !flush && 3'(p) < held;
      end else begin
        push_valid[p] = 1'b1;
      end
      if (!final_push && held == 3'd3 && p == 3) begin
        push_row[p] = first_row;
        push_x[p] = first_x;
      end else begin
        push_row[p] = push_valid[p] ? held_row[p] : 9'd0;
        push_x[p] = push_valid[p] ? held_x[p] : 32'd0;
      end
    end
  end

  // output register and one skid entry
  logic             out_load;
  logic [3:0]       out_valid;
  logic [3:0][8:0]  out_row;
  logic [3:0][31:0] out_x;
  logic [3:0]       skid_valid;
  logic [3:0][8:0]  skid_row;
  logic [3:0][31:0] skid_x;
  logic             skid_last;

  assign out_load = !sol_tvalid || sol_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sol_tvalid <= 1'b0;
    end else if (out_load) begin
      sol_tvalid <= stall || push;
    end
  end

  // sol_tready enables the output register directly
  always_ff @(posedge clk) begin
    if (out_load) begin
      if (stall) begin
        out_valid <= skid_valid;
        out_row <= skid_row;
        out_x <= skid_x;
        sol_tlast <= skid_last;
      end else begin
        out_valid <= push_valid;
        out_row <= push_row;
        out_x <= push_x;
        sol_tlast <= push_last;
      end
    end
  end

  // stall is high exactly while the skid entry holds a beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else if (stall) begin
      stall <= !out_load;
    end else begin
      stall <= push && !out_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      skid_valid <= push_valid;
      skid_row <= push_row;
      skid_x <= push_x;
      skid_last <= push_last;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      sol_tdata[64*p +: 64] = {out_valid[p], 22'd0, out_row[p], out_x[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_end <= 1'b0;
    end else begin
      tile_end <= sol_tvalid && sol_tready && sol_tlast;
    end
  end

endmodule
