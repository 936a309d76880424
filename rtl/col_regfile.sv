module col_regfile #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic [LANES-1:0][3:0]  lane_raddr,
  output logic [LANES-1:0][31:0] lane_x,
  input  logic [1:0][3:0]        walk_raddr,
  output logic [1:0][11:0]       walk_ptr,
  output logic [1:0][11:0]       walk_end,
  output logic [1:0]             walk_last,
  input  logic [1:0]             sol_we,
  input  logic [1:0][3:0]        sol_waddr,
  input  logic [1:0][31:0]       sol_x,
  input  logic [1:0][11:0]       sol_ptr,
  input  logic [1:0][11:0]       sol_end,
  input  logic [1:0]             sol_last,
  input  logic [1:0]             walk_we,
  input  logic [1:0][3:0]        walk_waddr,
  input  logic [1:0][11:0]       walk_wptr,
  input  logic [1:0]             walk_wlast,
  output logic [15:0]            done
);

  // A solve lane writes only a free entry and a walker only an allocated one, so at most one
  // write port hits an entry in a cycle. Ports are merged as an AND-OR, not a priority chain,
  // which roughly halves the cell count of the file.

  logic [15:0][31:0] x_q;
  logic [15:0][11:0] ptr_q;
  logic [15:0][11:0] end_q;
  logic [15:0]       last_q;

  // write decode
  logic [1:0][15:0] sol_hit;
  logic [1:0][15:0] walk_hit;
  logic [15:0]      entry_hold;
  logic [15:0]      ptr_hold;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      sol_hit[w] = sol_we[w] ? 16'd1 << sol_waddr[w] : 16'd0;
      walk_hit[w] = walk_we[w] ? 16'd1 << walk_waddr[w] : 16'd0;
    end
  end

  assign entry_hold = ~(sol_hit[0] | sol_hit[1]);
  assign ptr_hold = entry_hold & ~(walk_hit[0] | walk_hit[1]);

  // storage
  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      x_q[s] <= (sol_hit[0][s] ? sol_x[0] : 32'd0) | (sol_hit[1][s] ? sol_x[1] : 32'd0) | (entry_hold[s] ? x_q[s] : 32'd0);
      end_q[s] <= (sol_hit[0][s] ? sol_end[0] : 12'd0) | (sol_hit[1][s] ? sol_end[1] : 12'd0) | (entry_hold[s] ? end_q[s] : 12'd0);
      ptr_q[s] <= (sol_hit[0][s] ? sol_ptr[0] : 12'd0) | (sol_hit[1][s] ? sol_ptr[1] : 12'd0)
                | (walk_hit[0][s] ? walk_wptr[0] : 12'd0) | (walk_hit[1][s] ? walk_wptr[1] : 12'd0)
                | (ptr_hold[s] ? ptr_q[s] : 12'd0);
      last_q[s] <= (sol_hit[0][s] & sol_last[0]) | (sol_hit[1][s] & sol_last[1])
                 | (walk_hit[0][s] & walk_wlast[0]) | (walk_hit[1][s] & walk_wlast[1])
                 | (ptr_hold[s] & last_q[s]);
    end
  end

  // lane reads
  // the bypass select arrives late, so it acts only on the last AND-OR level
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [31:0] stored;
    logic [1:0]  bypass;

    always_comb begin
      stored = 32'd0;
      for (int s = 0; s < 16; s++) begin
        stored = stored | (lane_raddr[k] == 4'(s) ? x_q[s] : 32'd0);
      end
    end

    assign bypass[0] = sol_we[0] && sol_waddr[0] == lane_raddr[k];
    assign bypass[1] = sol_we[1] && sol_waddr[1] == lane_raddr[k];
    assign lane_x[k] = (bypass[0] ? sol_x[0] : 32'd0) | (bypass[1] ? sol_x[1] : 32'd0) | (bypass == 2'd0 ? stored : 32'd0);
  end

  // walker reads
  for (genvar k = 0; k < 2; k++) begin : g_walk
    logic [11:0] stored_ptr;
    logic [11:0] stored_end;
    logic        stored_last;
    logic [1:0]  sol_bypass;
    logic [1:0]  ptr_bypass;

    always_comb begin
      stored_ptr = 12'd0;
      stored_end = 12'd0;
      stored_last = 1'b0;
      for (int s = 0; s < 16; s++) begin
        stored_ptr = stored_ptr | (walk_raddr[k] == 4'(s) ? ptr_q[s] : 12'd0);
        stored_end = stored_end | (walk_raddr[k] == 4'(s) ? end_q[s] : 12'd0);
        stored_last = stored_last | (walk_raddr[k] == 4'(s) && last_q[s]);
      end
    end

    assign sol_bypass[0] = sol_we[0] && sol_waddr[0] == walk_raddr[k];
    assign sol_bypass[1] = sol_we[1] && sol_waddr[1] == walk_raddr[k];
    assign ptr_bypass[0] = walk_we[0] && walk_waddr[0] == walk_raddr[k];
    assign ptr_bypass[1] = walk_we[1] && walk_waddr[1] == walk_raddr[k];
    assign walk_ptr[k] = (sol_bypass[0] ? sol_ptr[0] : 12'd0) | (sol_bypass[1] ? sol_ptr[1] : 12'd0)
                       | (ptr_bypass[0] ? walk_wptr[0] : 12'd0) | (ptr_bypass[1] ? walk_wptr[1] : 12'd0)
                       | (sol_bypass == 2'd0 && ptr_bypass == 2'd0 ? stored_ptr : 12'd0);
    assign walk_end[k] = (sol_bypass[0] ? sol_end[0] : 12'd0) | (sol_bypass[1] ? sol_end[1] : 12'd0)
                       | (sol_bypass == 2'd0 ? stored_end : 12'd0);
    assign walk_last[k] = (sol_bypass[0] & sol_last[0]) | (sol_bypass[1] & sol_last[1])
                        | (ptr_bypass[0] & walk_wlast[0]) | (ptr_bypass[1] & walk_wlast[1])
                        | (sol_bypass == 2'd0 && ptr_bypass == 2'd0 && stored_last);
  end

  // finished walks
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      done[s] = ptr_q[s] == end_q[s];
    end
  end

endmodule
