--- a/tb/kielder_sptrsv_tb.sv
+++ b/tb/kielder_sptrsv_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [11:0] REG_UPDATES = 12'h01C;
   localparam logic [11:0] REG_TILES = 12'h020;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B53_0104;
+  localparam logic [31:0] ID_VALUE = 32'h4B53_0204;
   localparam logic [31:0] ALL = 32'hFFFF_FFFF;
   localparam logic [31:0] EVENT_ABORT = 32'h1;
   localparam logic [31:0] EVENT_CLEAR_ERROR = 32'h2;
@@ -879,6 +879,7 @@
     logic [11:0] addr;
     logic [31:0] data;
     logic [2:0]  other_waits;
+    logic [1:0]  cancel;
     logic        check;
     logic [31:0] expect_value;
     logic [31:0] expect_mask;
@@ -888,6 +889,7 @@
   localparam int AHB_PENDING = 0;
   localparam int AHB_DONE = 1;
   localparam int AHB_ABANDONED = 2;
+  localparam int AHB_CANCELLED = 3;
 
   ahb_request_t ahb_queue [$];
   ahb_request_t addr_stage = '0;
@@ -906,10 +908,16 @@
   int ahb_state [4096];
   realtime ahb_done_time [4096];
   int ahb_accept_edge [4096];
+  realtime ahb_accept_time [4096];
+  bit ahb_response [4096];
+  int ahb_waits [4096];
   bit status_saw_core_in_reset = 1'b0;
+  bit cancel_active = 1'b0;
+  logic [11:0] cancel_tag = '0;
+  wire addr_cancelled = cancel_active && addr_valid && addr_stage.tag == cancel_tag;
 
   assign ahb_hsel = hresetn && addr_valid && (addr_stage.idle ? addr_stage.select : !addr_stage.other);
-  assign ahb_htrans = (hresetn && addr_valid) ? addr_stage.trans : 2'b00;
+  assign ahb_htrans = (hresetn && addr_valid && !addr_cancelled) ? addr_stage.trans : 2'b00;
   assign ahb_haddr = addr_stage.addr;
   assign ahb_hwrite = addr_stage.write;
   assign ahb_hsize = addr_stage.size;
@@ -920,18 +928,31 @@
     return {20'hC0FFE, addr};
   endfunction
 
+  // unmapped words and writes to read-only registers get ERROR, in two cycles for reads and writes
+  function automatic bit error_expected(input bit write, input logic [11:0] addr);
+    if (addr[11:2] > REG_TILES[11:2])
+      return 1'b1;
+    return write && addr[11:2] != REG_CTRL[11:2] && addr[11:2] != REG_EVENT[11:2] && addr[11:2] != REG_STATUS[11:2];
+  endfunction
+
   function automatic void finish_data();
     logic [31:0] value;
+    bit error;
+    int waits;
     value = data_stage.other ? other_value(data_stage.addr) : ahb_hrdata;
+    error = !data_stage.other && error_expected(data_stage.write, data_stage.addr);
+    waits = (data_stage.write && !error) ? 0 : 1;
     if (!data_stage.other) begin
-      if (ahb_hresp !== 1'b0)
-        mismatch($sformatf("AHB %s of %03h answered with hresp %b", data_stage.write ? "write" : "read", data_stage.addr, ahb_hresp));
-      if (!data_relaxed && data_stage.write && data_waits != 0)
-        mismatch($sformatf("AHB write of %03h took %0d wait states, expected 0", data_stage.addr, data_waits));
-      if (!data_relaxed && !data_stage.write && data_waits != 1)
-        mismatch($sformatf("AHB read of %03h took %0d wait states, expected 1", data_stage.addr, data_waits));
-    end
-    if (!data_stage.write) begin
+      if (ahb_hresp !== error)
+        mismatch($sformatf("AHB %s of %03h answered with hresp %b, expected %s", data_stage.write ? "write" : "read",
+                           data_stage.addr, ahb_hresp, error ? "ERROR" : "OKAY"));
+      if (!data_relaxed && data_waits != waits)
+        mismatch($sformatf("AHB %s of %03h took %0d wait states, expected %0d", data_stage.write ? "write" : "read",
+                           data_stage.addr, data_waits, waits));
+    end
+    ahb_response[data_stage.tag] = ahb_hresp === 1'b1;
+    ahb_waits[data_stage.tag] = data_waits;
+    if (!data_stage.write && !error) begin
       ahb_result[data_stage.tag] = value;
       if (data_stage.check && (value & data_stage.expect_mask) !== (data_stage.expect_value & data_stage.expect_mask))
         mismatch($sformatf("AHB read of %03h expected %08h (mask %08h) got %08h", data_stage.addr,
@@ -964,12 +985,15 @@
       if (ahb_hready) begin
         if (data_valid)
           finish_data();
-        if (addr_valid && !addr_stage.idle) begin
+        if (addr_valid && addr_cancelled)
+          ahb_state[addr_stage.tag] = AHB_CANCELLED;
+        if (addr_valid && !addr_stage.idle && !addr_cancelled) begin
           data_stage <= addr_stage;
           data_valid <= 1'b1;
           data_waits <= 0;
           data_relaxed <= hclk_since_release < 3;
           ahb_accept_edge[addr_stage.tag] = hclk_since_release;
+          ahb_accept_time[addr_stage.tag] = $realtime;
           hwdata_q <= addr_stage.write ? addr_stage.data : 32'h0;
           other_left <= int'(addr_stage.other_waits);
           other_ready <= !addr_stage.other || addr_stage.other_waits == 0;
@@ -994,16 +1018,50 @@
     end
   end
 
+  // a master may drive IDLE in place of the transfer after an ERROR, in the first error cycle
+  // (cancel 1) or from the edge that ends it (cancel 2)
+  always @(hclk) begin : ahb_cancel
+    if (hresetn && addr_valid && !addr_stage.idle && addr_stage.cancel == (hclk ? 2'd2 : 2'd1) && data_valid
+        && !data_stage.other && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0) begin
+      cancel_tag <= addr_stage.tag;
+      cancel_active <= 1'b1;
+    end else if (!(addr_valid && addr_stage.tag == cancel_tag)) begin
+      cancel_active <= 1'b0;
+    end
+  end
+
+  // hresp rises only with hreadyout low in a data phase of this slave, and the next cycle must
+  // have both high
+  bit error_first = 1'b0;
+
   always @(posedge hclk) begin : ahb_rules
     if (started && hresetn) begin
-      if (ahb_hresp !== 1'b0)
-        mismatch("ahb_hresp is not OKAY");
+      if (error_first && (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b1))
+        mismatch($sformatf("ERROR response to %03h with hresp %b and hreadyout %b in its second cycle", data_stage.addr,
+                           ahb_hresp, ahb_hreadyout));
+      if (!error_first && ahb_hresp !== 1'b0 && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0 && data_valid && !data_stage.other))
+        mismatch($sformatf("ahb_hresp %b with hreadyout %b outside an ERROR response", ahb_hresp, ahb_hreadyout));
       if (!(data_valid && !data_stage.other) && ahb_hreadyout !== 1'b1)
         mismatch("ahb_hreadyout low with no data phase pending");
     end
+    if (started && !hresetn && ahb_hresp !== 1'b0)
+      mismatch("ahb_hresp high in fabric reset");
     if (started && !hresetn && fabric_reset_edges >= 1 && ahb_hreadyout !== 1'b1)
       mismatch("ahb_hreadyout low in fabric reset");
     fabric_reset_edges <= hresetn ? 0 : fabric_reset_edges + 1;
+    error_first = started && hresetn && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
+  end
+
+  // both response flops clear as hresetn falls, without waiting for an edge
+  always @(negedge hresetn) begin : ahb_reset_response
+    error_first = 1'b0;
+    #(0.01);
+    if (started && !hresetn) begin
+      if (ahb_hresp !== 1'b0)
+        mismatch("ahb_hresp still high 10 ps after hresetn fell");
+      if (ahb_hreadyout !== 1'b1)
+        mismatch("ahb_hreadyout still low 10 ps after hresetn fell");
+    end
   end
 
   function automatic ahb_request_t ahb_request(input bit write, input logic [11:0] addr, input logic [31:0] data);
@@ -1049,6 +1107,13 @@
     return ahb_push(request);
   endfunction
 
+  function automatic logic [11:0] push_cancelled(input bit write, input logic [11:0] addr, input logic [31:0] data, input int when);
+    ahb_request_t request;
+    request = ahb_request(write, addr, data);
+    request.cancel = 2'(when);
+    return ahb_push(request);
+  endfunction
+
   function automatic void push_idle(input bit select, input bit write, input logic [11:0] addr);
     ahb_request_t request;
     request = ahb_request(write, addr, '0);
@@ -1624,7 +1689,7 @@
     ahb_expect(REG_UPDATES, 0, ALL, "UPDATES after reset");
     ahb_expect(REG_TILES, 0, ALL, "TILES after reset");
     foreach (unmapped[i])
-      ahb_expect(unmapped[i], 0, ALL, "unmapped address");
+      error_transfer(1'b0, unmapped[i], '0, "unmapped address");
 
     // disabled engine holds the first tile
     require_good_tile(0);
@@ -2289,6 +2354,323 @@
     run_case_tiles(0);
   endtask
 
+  // bus errors
+  localparam int REGISTER_WORDS = 9;
+  localparam int CYCLE_ADDRESS = 0;
+  localparam int CYCLE_FIRST = 1;
+  localparam int CYCLE_SECOND = 2;
+
+  logic [31:0] register_values [REGISTER_WORDS];
+  logic [11:0] read_only [6] = '{REG_ID, REG_ERROR, REG_TILE, REG_SOLVE_CYCLES, REG_UPDATES, REG_TILES};
+  string cycle_names [3] = '{"the address phase", "the first ERROR cycle", "the second ERROR cycle"};
+
+  // STATUS goes first, so that an event raised by mistake still shows as pending
+  task automatic registers_unchanged(input string what);
+    ahb_expect(REG_STATUS, register_values[REG_STATUS[11:2]], ALL, what);
+    for (int i = 0; i < REGISTER_WORDS; i++)
+      if (i != REG_STATUS[11:2])
+        ahb_expect(12'(4 * i), register_values[i], ALL, what);
+  endtask
+
+  task automatic error_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data, input string what);
+    ahb_request_t request;
+    logic [11:0] tag;
+    request = ahb_request(write, addr, data);
+    request.size = addr[1:0] == 2'b00 ? 3'b010 : 3'b000;
+    tag = ahb_push(request);
+    ahb_wait(tag);
+    if (ahb_state[tag] != AHB_DONE || !ahb_response[tag])
+      mismatch($sformatf("%s: %s of %03h not answered with ERROR", what, write ? "write" : "read", addr));
+  endtask
+
+  task automatic bus_error(input bit write, input logic [11:0] addr, input logic [31:0] data, input string what);
+    string label;
+    label = $sformatf("%s, after the %s of %03h", what, write ? "write" : "read", addr);
+    error_transfer(write, addr, data, label);
+    registers_unchanged(label);
+  endtask
+
+  // the core values settle within the snapshot latency of a fabric reset
+  task automatic registers_after_fabric_reset(input string what);
+    register_values[REG_CTRL[11:2]] = 32'h0;
+    register_values[REG_STATUS[11:2]] = 32'h0;
+    repeat (SNAPSHOT_LATENCY + 16) @(posedge hclk);
+    registers_unchanged(what);
+  endtask
+
+  // errors in the core reset and in the first hclk cycle after it
+  task automatic bus_errors_core_reset();
+    logic [11:0] first;
+    logic [11:0] next;
+    realtime released;
+    assert_core_reset();
+    error_transfer(1'b1, REG_TILES, ALL, "core reset");
+    error_transfer(1'b0, 12'h024, '0, "core reset");
+    ahb_poll(REG_STATUS, STATUS_CORE_IN_RESET, STATUS_CORE_IN_RESET, "STATUS in a core reset with bus errors");
+    repeat (4) @(posedge core_clk);
+    @(posedge hclk);
+    #(0.3);
+    first = push_write(REG_ERROR, ALL);
+    next = push_read(12'hFFC, '0, '0);
+    void'(push_read(REG_ID, ID_VALUE, ALL));
+    @(posedge hclk);
+    #(mid_cycle($realtime + 0.5) - $realtime);
+    core_rst_n = 1'b1;
+    released = $realtime;
+    ahb_wait(next);
+    ahb_drain();
+    if (ahb_accept_time[first] < released || ahb_accept_time[first] > released + hclk_period)
+      mismatch($sformatf("bench: ERROR write sampled at %0.3f ns, not on the first hclk edge after the core reset ends at %0.3f ns",
+                         ahb_accept_time[first], released));
+    if (!ahb_response[first] || !ahb_response[next])
+      mismatch("write of ERROR or read of FFC in the first cycles after a core reset not answered with ERROR");
+  endtask
+
+  // hresetn falls in one cycle of an error transfer, early or late in it, and the next error
+  // transfer is presented while it is low
+  task automatic fabric_reset_in_error(input int cycle, input bit late, input bit write);
+    logic [11:0] tag;
+    logic [11:0] first;
+    bit found;
+    string what;
+    what = $sformatf("hresetn asserted %s %s of a %s", late ? "late in" : "early in", cycle_names[cycle], write ? "write" : "read");
+    tag = write ? push_write(12'h024, 32'h0) : push_read(12'hFFC, '0, '0);
+    found = 1'b0;
+    for (int i = 0; i < 8 && !found; i++) begin
+      if (late) begin
+        @(negedge hclk);
+        #(0.3);
+      end else begin
+        @(posedge hclk);
+        #(0.2);
+      end
+      case (cycle)
+        CYCLE_ADDRESS: found = addr_valid && addr_stage.tag == tag;
+        CYCLE_FIRST: found = data_valid && data_stage.tag == tag && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
+        default: found = data_valid && data_stage.tag == tag && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1;
+      endcase
+    end
+    if (!found) begin
+      mismatch({what, ": that cycle never came"});
+      ahb_drain();
+      return;
+    end
+    hresetn = 1'b0;
+    #(0.1);
+    if (ahb_state[tag] != AHB_ABANDONED)
+      mismatch({what, ": bench did not abandon the transfer"});
+    repeat (3) @(posedge hclk);
+    first = push_staged(!write, write ? 12'hFFC : REG_SOLVE_CYCLES, ALL);
+    @(posedge hclk);
+    #(0.9);
+    hresetn = 1'b1;
+    ahb_wait(first);
+    if (ahb_state[first] != AHB_DONE || ahb_accept_edge[first] != 0 || !ahb_response[first])
+      mismatch($sformatf("%s: error transfer in the first cycle after the release, state %0d, edge %0d, hresp %b", what,
+                         ahb_state[first], ahb_accept_edge[first] + 1, ahb_response[first]));
+    registers_after_fabric_reset(what);
+  endtask
+
+  // one transfer sampled on an edge after hresetn rises, behind IDLE cycles
+  task automatic transfer_after_release(input int release_edge, input bit write, input bit error, output int waits);
+    ahb_request_t request;
+    logic [11:0] tag;
+    @(posedge hclk);
+    #(0.9);
+    hresetn = 1'b0;
+    repeat (4) @(posedge hclk);
+    request = ahb_request(1'b0, REG_ID, '0);
+    request.staged = 1'b1;
+    request.idle = 1'b1;
+    request.select = 1'b1;
+    request.trans = 2'b00;
+    repeat (release_edge)
+      void'(ahb_push(request));
+    if (error)
+      tag = push_staged(write, write ? REG_TILE : 12'h024, ALL);
+    else
+      tag = push_staged(write, write ? REG_CTRL : REG_ID, write ? 32'h1 : ID_VALUE);
+    @(posedge hclk);
+    #(0.9);
+    hresetn = 1'b1;
+    ahb_wait(tag);
+    waits = ahb_waits[tag];
+    if (ahb_state[tag] != AHB_DONE || ahb_accept_edge[tag] != release_edge || ahb_response[tag] != error)
+      mismatch($sformatf("%s %s sampled on edge %0d after hresetn rises: state %0d, edge %0d, hresp %b",
+                         error ? "error" : "OKAY", write ? "write" : "read", release_edge + 1, ahb_state[tag], ahb_accept_edge[tag] + 1,
+                         ahb_response[tag]));
+  endtask
+
+  // The first two edges after hresetn rises come before the synchronized release, so a transfer
+  // sampled on them is held with OKAY wait states, and an ERROR takes one cycle more than an
+  // OKAY transfer. From the third edge on the usual wait states apply.
+  task automatic bus_errors_across_release();
+    int waits [2][2];
+    int expected;
+    string what;
+    for (int release_edge = 0; release_edge < 3; release_edge++) begin
+      what = $sformatf("transfers sampled on edge %0d after hresetn rises", release_edge + 1);
+      transfer_after_release(release_edge, 1'b0, 1'b0, waits[0][0]);
+      transfer_after_release(release_edge, 1'b0, 1'b1, waits[0][1]);
+      transfer_after_release(release_edge, 1'b1, 1'b1, waits[1][1]);
+      transfer_after_release(release_edge, 1'b1, 1'b0, waits[1][0]);
+      $display("%s: wait states %0d and %0d for OKAY, %0d and %0d for ERROR (read, write)", what, waits[0][0], waits[1][0],
+               waits[0][1], waits[1][1]);
+      if (release_edge < 2) begin
+        if (waits[0][0] < 1 || waits[1][0] != waits[0][0])
+          mismatch($sformatf("%s: OKAY read and write held for %0d and %0d wait states", what, waits[0][0], waits[1][0]));
+        for (int write = 0; write < 2; write++)
+          if (waits[write][1] != waits[write][0] + 1)
+            mismatch($sformatf("%s: held ERROR %s took %0d wait states against %0d for OKAY", what, write ? "write" : "read",
+                               waits[write][1], waits[write][0]));
+      end else begin
+        for (int write = 0; write < 2; write++)
+          for (int error = 0; error < 2; error++) begin
+            expected = (write == 1 && error == 0) ? 0 : 1;
+            if (waits[write][error] != expected)
+              mismatch($sformatf("%s: %s %s took %0d wait states, expected %0d", what, error ? "ERROR" : "OKAY",
+                                 write ? "write" : "read", waits[write][error], expected));
+          end
+      end
+      register_values[REG_CTRL[11:2]] = 32'h1;
+      register_values[REG_STATUS[11:2]] = 32'h0;
+      repeat (SNAPSHOT_LATENCY + 16) @(posedge hclk);
+      registers_unchanged(what);
+    end
+  endtask
+
+  task automatic run_bus_errors();
+    int dense_chunk;
+    int dense_record;
+    logic [11:0] tag;
+    logic [11:0] cancelled [3];
+    ahb_request_t request;
+    craft_bad_header(8, 2049, 3, dense_chunk, dense_record);
+    require_good_tile(0);
+    bus_errors_core_reset();
+
+    // core values that are all nonzero, with CORE_RESET_SEEN set
+    enable_engine();
+    run_tile(0, 0, "tile before the bus errors");
+    run_tile(dense_chunk, dense_record, "2049 nonzeros before the bus errors");
+    check_totals(2, record_updates(0), 3, "before the bus errors");
+    for (int i = 0; i < REGISTER_WORDS; i++)
+      ahb_read(12'(4 * i), register_values[i]);
+    if (register_values[REG_ID[11:2]] != ID_VALUE || register_values[REG_CTRL[11:2]] != 32'h1 || register_values[REG_EVENT[11:2]] != 32'h0
+        || register_values[REG_STATUS[11:2]] != STATUS_CORE_RESET_SEEN || register_values[REG_TILE[11:2]] != tile_register_value(0)
+        || register_values[REG_SOLVE_CYCLES[11:2]] == 32'h0)
+      mismatch($sformatf("registers before the bus errors: ID %08h CTRL %08h EVENT %08h STATUS %08h TILE %08h SOLVE_CYCLES %08h",
+                         register_values[0], register_values[1], register_values[2], register_values[3], register_values[5],
+                         register_values[6]));
+
+    // read-only registers written with all ones and with zeros, which would raise every event,
+    // clear ENABLE or clear CORE_RESET_SEEN if taken by another register
+    foreach (read_only[i]) begin
+      bus_error(1'b1, read_only[i], ALL, "read-only register");
+      bus_error(1'b1, read_only[i], 32'h0, "read-only register");
+    end
+    bus_error(1'b1, REG_ERROR | 12'h3, ALL, "byte write to a read-only register");
+
+    // first and last unmapped words, and words that differ from a mapped one in a single bit
+    bus_error(1'b0, 12'h024, '0, "first unmapped word");
+    bus_error(1'b1, 12'h024, ALL, "first unmapped word");
+    bus_error(1'b0, 12'hFFC, '0, "last unmapped word");
+    bus_error(1'b1, 12'hFFC, 32'h0, "last unmapped word");
+    bus_error(1'b0, 12'h03C, '0, "unmapped word");
+    bus_error(1'b1, 12'h026, ALL, "byte write to an unmapped word");
+    for (int bit_index = 6; bit_index < 12; bit_index++) begin
+      bus_error(1'b0, 12'(1 << bit_index) | REG_ID, '0, "alias of ID");
+      bus_error(1'b1, 12'(1 << bit_index) | REG_CTRL, 32'h0, "alias of CTRL");
+      bus_error(1'b1, 12'(1 << bit_index) | REG_EVENT, ALL, "alias of EVENT");
+      bus_error(1'b1, 12'(1 << bit_index) | REG_STATUS, ALL, "alias of STATUS");
+    end
+
+    // errors next to OKAY transfers, other slaves and idle cycles
+    void'(push_write(12'h024, ALL));
+    void'(push_read(REG_CTRL, 32'h1, ALL));
+    void'(push_read(12'hFFC, '0, '0));
+    void'(push_write(REG_CTRL, 32'h0));
+    void'(push_write(REG_UPDATES, ALL));
+    void'(push_read(REG_CTRL, 32'h0, ALL));
+    void'(push_write(REG_ID, ALL));
+    void'(push_write(REG_CTRL, 32'h1));
+    void'(push_read(REG_TILES, register_values[REG_TILES[11:2]], ALL));
+    void'(push_read(12'h400, '0, '0));
+    void'(push_write(REG_STATUS, 32'h0));
+    void'(push_read(REG_ERROR, register_values[REG_ERROR[11:2]], ALL));
+    void'(push_other(1'b0, 12'h024, 2));
+    void'(push_write(12'h028, ALL));
+    void'(push_other(1'b1, 12'hFFC, 1));
+    void'(push_read(12'h800, '0, '0));
+    void'(push_other(1'b0, 12'h100, 0));
+    push_idle(1'b1, 1'b1, 12'h024);
+    void'(push_write(REG_TILE, 32'h0));
+    push_idle(1'b1, 1'b0, 12'hFFC);
+    request = ahb_request(1'b1, 12'h02C, ALL);
+    request.idle = 1'b1;
+    request.select = 1'b1;
+    request.trans = 2'b01;
+    void'(ahb_push(request));
+    tag = push_read(REG_ID, ID_VALUE, ALL);
+    ahb_wait(tag);
+    registers_unchanged("errors next to OKAY transfers");
+
+    // the transfer after an ERROR turned into IDLE
+    void'(push_write(REG_TILE, ALL));
+    cancelled[0] = push_cancelled(1'b1, REG_CTRL, 32'h0, 1);
+    void'(push_read(REG_CTRL, 32'h1, ALL));
+    void'(push_read(12'h024, '0, '0));
+    cancelled[1] = push_cancelled(1'b1, 12'h030, ALL, 2);
+    void'(push_read(REG_CTRL, 32'h1, ALL));
+    void'(push_write(12'hFFC, ALL));
+    cancelled[2] = push_cancelled(1'b0, 12'h034, '0, 1);
+    void'(push_write(REG_EVENT, 32'h0));
+    void'(push_read(12'h038, '0, '0));
+    tag = push_cancelled(1'b1, REG_EVENT, ALL, 2);
+    ahb_wait(tag);
+    ahb_drain();
+    foreach (cancelled[i])
+      if (ahb_state[cancelled[i]] != AHB_CANCELLED)
+        mismatch($sformatf("bench: transfer %0d after an ERROR not cancelled, state %0d", i, ahb_state[cancelled[i]]));
+    if (ahb_state[tag] != AHB_CANCELLED)
+      mismatch("bench: EVENT write after an ERROR not cancelled");
+    registers_unchanged("transfers cancelled after an ERROR");
+
+    // back-to-back errors, then incrementing bursts across the end of the map
+    foreach (read_only[i])
+      void'(push_write(read_only[i], ALL));
+    for (int i = 0; i < 8; i++)
+      void'(ahb_push(ahb_request(i % 2 == 0, 12'h024 + 12'(i * 12'h1F4), ALL)));
+    request = ahb_request(1'b0, REG_UPDATES, '0);
+    request.check = 1'b1;
+    request.expect_mask = ALL;
+    for (int i = 0; i < 5; i++) begin
+      request.expect_value = register_values[request.addr[11:2] < REGISTER_WORDS ? request.addr[11:2] : 0];
+      void'(ahb_push(request));
+      request.addr = request.addr + 12'h4;
+      request.trans = 2'b11;
+    end
+    request = ahb_request(1'b1, 12'hFF0, ALL);
+    for (int i = 0; i < 4; i++) begin
+      void'(ahb_push(request));
+      request.addr = request.addr + 12'h4;
+      request.trans = 2'b11;
+    end
+    tag = push_read(REG_CTRL, 32'h1, ALL);
+    ahb_wait(tag);
+    registers_unchanged("back-to-back errors");
+
+    // fabric resets
+    for (int cycle = 0; cycle < 3; cycle++) begin
+      fabric_reset_in_error(cycle, 1'b0, cycle != CYCLE_FIRST);
+      fabric_reset_in_error(cycle, 1'b1, cycle == CYCLE_FIRST);
+      enable_engine();
+      register_values[REG_CTRL[11:2]] = 32'h1;
+    end
+    bus_errors_across_release();
+    check_totals(2, record_updates(0), 3, "after the bus errors");
+  endtask
+
   task automatic end_of_run();
     repeat (300) @(posedge core_clk);
     if (!driver_idle())
@@ -2304,7 +2686,8 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", core_period));
     if (!$value$plusargs("case=%s", case_name))
-      case_name = (test_name == "core_reset" || test_name == "fabric_reset") ? "reset_tile" : test_name;
+      case_name = (test_name == "core_reset" || test_name == "fabric_reset") ? "reset_tile"
+                  : test_name == "bus_error" ? "registers" : test_name;
     hclk_offset = 0.37 + 0.11 * (seed % 7);
     random_state[DRIVE_RANDOM] = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
     random_state[SINK_RANDOM_STREAM] = 32'h7F4A_7C15 ^ (32'(seed) * 32'hC2B2_AE35);
@@ -2325,7 +2708,14 @@
         run_case_tiles(0);
       end
       "malformed": run_malformed();
-      "registers": run_registers();
+      "registers": begin
+        run_registers();
+        run_bus_errors();
+      end
+      "bus_error": begin
+        power_on(1'b1, 1'b0);
+        run_bus_errors();
+      end
       "core_reset": run_core_reset();
       "fabric_reset": run_fabric_reset();
       "update_counter": run_update_counter();
