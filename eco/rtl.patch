--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -45,7 +45,12 @@
   localparam logic [9:0] UPDATES_WORD      = 10'h007;
   localparam logic [9:0] TILES_WORD        = 10'h008;
 
-  assign ahb_hresp = 1'b0;
+  // ERROR for an unmapped word and for a write to a read-only register
+  function automatic logic error_response(input logic [9:0] address, input logic write);
+    logic writable;
+    writable = address == CTRL_WORD || address == EVENT_WORD || address == STATUS_WORD;
+    return address > TILES_WORD || (write && !writable);
+  endfunction
 
   // address phase capture
   // valid, mark and HREADYOUT take the raw hresetn, so nothing is captured while it is low. A
@@ -55,8 +60,11 @@
   logic [9:0] data_address;
   logic       data_held;
   logic       address_phase;
+  logic       address_error;
+  logic       data_error;
 
   assign address_phase = ahb_hsel && ahb_htrans[1];
+  assign address_error = error_response(ahb_haddr, ahb_hwrite);
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
@@ -79,14 +87,30 @@
     end
   end
 
-  // a read waits one cycle, and a held transfer waits for the release
+  assign data_error = error_response(data_address, data_write);
+
+  // a read and an ERROR wait one cycle, and a held transfer waits for the release, one cycle more
+  // for an ERROR
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       ahb_hreadyout <= 1'b1;
     end else if (ahb_hready) begin
-      ahb_hreadyout <= !(address_phase && (!ahb_hwrite || !hrst_n));
+      ahb_hreadyout <= !(address_phase && (!ahb_hwrite || !hrst_n || address_error));
     end else if (!ahb_hreadyout) begin
-      ahb_hreadyout <= !(data_held && !hrst_n);
+      ahb_hreadyout <= !(data_held && (!hrst_n || data_error));
+    end
+  end
+
+  // response
+  // HRESP takes the raw hresetn like HREADYOUT, so a fabric reset never leaves half an ERROR at the
+  // port. A held transfer's wait states stay OKAY until the release, since hrst_n gates the decision.
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      ahb_hresp <= 1'b0;
+    end else if (ahb_hready) begin
+      ahb_hresp <= address_phase && hrst_n && address_error;
+    end else begin
+      ahb_hresp <= !ahb_hreadyout && hrst_n && data_error;
     end
   end
 
@@ -197,7 +221,7 @@
 
   always_comb begin
     case (data_address)
-      ID_WORD:           read_value = {16'h4B53, 8'h01, 8'(LANES)};
+      ID_WORD:           read_value = {16'h4B53, 8'h02, 8'(LANES)};
       CTRL_WORD:         read_value = {31'd0, ctrl_enable};
       STATUS_WORD:       read_value = {25'd0, event_request | event_ack_sync, core_reset_seen,
                                        shadow_solving, shadow_busy, core_in_reset};
