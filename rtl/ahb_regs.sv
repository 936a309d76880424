module ahb_regs #(
  parameter int LANES = 4
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hrst_n,
  input  logic        ahb_hsel,
  input  logic [11:2] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        enable,
  output logic        abort,
  input  logic        busy,
  input  logic        solving,
  input  logic        solve_cycle,
  input  logic        header,
  input  logic [9:0]  header_rows,
  input  logic [11:0] header_nnz,
  input  logic        load_error,
  input  logic [3:0]  load_error_code,
  input  logic        solve_error,
  input  logic [3:0]  solve_error_code,
  input  logic [2:0]  updates,
  input  logic        tile_end
);

  localparam int EVENTS = 3;
  localparam int SNAPSHOT = 124;

  localparam logic [9:0] ID_WORD           = 10'h000;
  localparam logic [9:0] CTRL_WORD         = 10'h001;
  localparam logic [9:0] EVENT_WORD        = 10'h002;
  localparam logic [9:0] STATUS_WORD       = 10'h003;
  localparam logic [9:0] ERROR_WORD        = 10'h004;
  localparam logic [9:0] TILE_WORD         = 10'h005;
  localparam logic [9:0] SOLVE_CYCLES_WORD = 10'h006;
  localparam logic [9:0] UPDATES_WORD      = 10'h007;
  localparam logic [9:0] TILES_WORD        = 10'h008;

  assign ahb_hresp = 1'b0;

  // address phase capture
  // valid, mark and HREADYOUT take the raw hresetn, so nothing is captured while it is low. A
  // transfer on the two edges before the synchronizer releases is still captured and held.
  logic       data_phase;
  logic       data_write;
  logic [9:0] data_address;
  logic       data_held;
  logic       address_phase;

  assign address_phase = ahb_hsel && ahb_htrans[1];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_held <= 1'b0;
    end else if (ahb_hready) begin
      data_phase <= address_phase;
      data_held <= address_phase && !hrst_n;
    end else if (ahb_hreadyout) begin
      data_phase <= 1'b0;
    end else if (hrst_n) begin
      data_held <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      data_write <= ahb_hwrite;
      data_address <= ahb_haddr;
    end
  end

  // a read waits one cycle, and a held transfer waits for the release
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
    end else if (ahb_hready) begin
      ahb_hreadyout <= !(address_phase && (!ahb_hwrite || !hrst_n));
    end else if (!ahb_hreadyout) begin
      ahb_hreadyout <= !(data_held && !hrst_n);
    end
  end

  logic register_write;
  logic register_read;

  assign register_write = data_phase && data_write && ahb_hreadyout && hrst_n;
  assign register_read = data_phase && !data_write && !ahb_hreadyout && hrst_n;

  // crossings into hclk
  logic [EVENTS-1:0] event_ack;
  logic [EVENTS-1:0] event_ack_sync;
  logic              snap_ack;
  logic              snap_ack_sync;
  logic              core_out_of_reset;
  logic              core_in_reset;

  for (genvar e = 0; e < EVENTS; e++) begin : g_event_ack
    sync_bit u_sync (
      .clk (hclk),
      .d   (event_ack[e]),
      .q   (event_ack_sync[e])
    );
  end

  sync_bit u_snap_ack (
    .clk (hclk),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  sync_bit u_core_reset (
    .clk (hclk),
    .d   (core_rst_n),
    .q   (core_out_of_reset)
  );

  assign core_in_reset = !core_out_of_reset;

  // control and event requests
  logic                ctrl_enable;
  logic [EVENTS-1:0]   event_request;
  logic                core_reset_seen;
  logic                snap_request;
  logic [SNAPSHOT-1:0] shadow;
  logic [SNAPSHOT-1:0] snapshot;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ctrl_enable <= 1'b0;
    end else if (register_write && data_address == CTRL_WORD) begin
      ctrl_enable <= ahb_hwdata[0];
    end
  end

  // a request rises only once the previous handshake has fully returned to zero
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      event_request <= '0;
    end else begin
      for (int e = 0; e < EVENTS; e++) begin
        if (event_request[e] && event_ack_sync[e]) begin
          event_request[e] <= 1'b0;
        end else if (register_write && data_address == EVENT_WORD && ahb_hwdata[e]
                     && !event_request[e] && !event_ack_sync[e]) begin
          event_request[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      core_reset_seen <= 1'b0;
    end else if (core_in_reset) begin
      core_reset_seen <= 1'b1;
    end else if (register_write && data_address == STATUS_WORD && ahb_hwdata[3]) begin
      core_reset_seen <= 1'b0;
    end
  end

  // snapshot requests run continuously
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      snap_request <= 1'b0;
      shadow <= '0;
    end else if (snap_request && snap_ack_sync) begin
      snap_request <= 1'b0;
      shadow <= snapshot;
    end else if (!snap_request && !snap_ack_sync) begin
      snap_request <= 1'b1;
    end
  end

  // read data
  logic        shadow_busy;
  logic        shadow_solving;
  logic [3:0]  shadow_error;
  logic [9:0]  shadow_rows;
  logic [11:0] shadow_nnz;
  logic [31:0] shadow_cycles;
  logic [31:0] shadow_updates;
  logic [31:0] shadow_tiles;
  logic [31:0] read_value;

  assign {shadow_busy, shadow_solving, shadow_error, shadow_rows, shadow_nnz,
          shadow_cycles, shadow_updates, shadow_tiles} = shadow;

  always_comb begin
    case (data_address)
      ID_WORD:           read_value = {16'h4B53, 8'h01, 8'(LANES)};
      CTRL_WORD:         read_value = {31'd0, ctrl_enable};
      STATUS_WORD:       read_value = {25'd0, event_request | event_ack_sync, core_reset_seen,
                                       shadow_solving, shadow_busy, core_in_reset};
      ERROR_WORD:        read_value = {28'd0, shadow_error};
      TILE_WORD:         read_value = {4'd0, shadow_nnz, 6'd0, shadow_rows};
      SOLVE_CYCLES_WORD: read_value = shadow_cycles;
      UPDATES_WORD:      read_value = shadow_updates;
      TILES_WORD:        read_value = shadow_tiles;
      default:           read_value = '0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (register_read) begin
      ahb_hrdata <= read_value;
    end
  end

  // crossings into core_clk, with the request synchronizers and acknowledges left out of reset
  logic [EVENTS-1:0] event_request_sync;
  logic [EVENTS-1:0] fire;
  logic              snap_request_sync;

  sync_bit u_enable (
    .clk (core_clk),
    .d   (ctrl_enable),
    .q   (enable)
  );

  for (genvar e = 0; e < EVENTS; e++) begin : g_event_request
    sync_bit u_sync (
      .clk (core_clk),
      .d   (event_request[e]),
      .q   (event_request_sync[e])
    );
  end

  sync_bit u_snap_request (
    .clk (core_clk),
    .d   (snap_request),
    .q   (snap_request_sync)
  );

  always_ff @(posedge core_clk) begin
    event_ack <= event_request_sync;
    snap_ack <= snap_request_sync;
  end

  // an event fires once per rising request, never while the core is in reset
  assign fire = event_request_sync & ~event_ack & {EVENTS{core_rst_n}};

  logic clear_error;
  logic clear_counters;

  assign clear_error = fire[1];
  assign clear_counters = fire[2];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      abort <= 1'b0;
    end else begin
      abort <= fire[0];
    end
  end

  // core values
  logic [3:0]  error_value;
  logic [3:0]  error_base;
  logic [9:0]  tile_rows;
  logic [11:0] tile_nnz;
  logic [31:0] solve_cycles;
  logic [31:0] update_total;
  logic [31:0] tile_total;

  assign error_base = clear_error ? 4'd0 : error_value;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      error_value <= '0;
    end else if (error_base == '0 && load_error) begin
      error_value <= load_error_code;
    end else if (error_base == '0 && solve_error) begin
      error_value <= solve_error_code;
    end else begin
      error_value <= error_base;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tile_rows <= '0;
      tile_nnz <= '0;
    end else if (header) begin
      tile_rows <= header_rows;
      tile_nnz <= header_nnz;
    end
  end

  // counter inputs are registered first, so the adders start from local flops
  logic       solve_cycle_q;
  logic [2:0] updates_q;
  logic       tile_end_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      solve_cycle_q <= 1'b0;
      updates_q <= '0;
      tile_end_q <= 1'b0;
    end else begin
      solve_cycle_q <= solve_cycle;
      updates_q <= updates;
      tile_end_q <= tile_end;
    end
  end

  // SOLVE_CYCLES saturates, UPDATES and TILES wrap
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear_counters) begin
      solve_cycles <= '0;
      update_total <= '0;
      tile_total <= '0;
    end else begin
      if (solve_cycle_q && solve_cycles != '1) begin
        solve_cycles <= solve_cycles + 32'd1;
      end
      update_total <= update_total + 32'(updates_q);
      tile_total <= tile_total + 32'(tile_end_q);
    end
  end

  // the snapshot has no reset, so it holds while the acknowledge is high, across a core reset too.
  // Unlike an event it still loads during a core reset, which sends the cleared values to hclk.
  always_ff @(posedge core_clk) begin
    if (snap_request_sync && !snap_ack) begin
      snapshot <= {busy, solving, error_value, tile_rows, tile_nnz,
                   solve_cycles, update_total, tile_total};
    end
  end

endmodule
