diff -ruN a/rtl/cm_core.sv b/rtl/cm_core.sv
--- a/rtl/cm_core.sv
+++ b/rtl/cm_core.sv
@@ -488,6 +488,7 @@
     .clk                (clk_rd),
     .rst_n              (rst_ro_n),
     .busy               (derand_busy),
+    .seu_flag           (seu_flag),
     .event_ready        (event_ready),
     .event_l1id         (event_l1id),
     .event_empty        (event_empty),
diff -ruN a/rtl/cm_formatter.sv b/rtl/cm_formatter.sv
--- a/rtl/cm_formatter.sv
+++ b/rtl/cm_formatter.sv
@@ -6,6 +6,7 @@
   input  wire        clk,
   input  wire        rst_n,
   input  wire        busy,
+  input  wire        seu_flag,
   input  wire        event_ready,
   input  wire [11:0] event_l1id,
   input  wire        event_empty,
@@ -64,6 +65,7 @@
   logic        ro_d_q;
   logic        ro_busy_q;
   logic        busy_seen;
+  logic        seu_seen;
 
   // ------------------------------------------------------------------------
   // Byte sources
@@ -126,11 +128,15 @@
       ro_d_q       <= 1'b0;
       ro_busy_q    <= 1'b1;
       busy_seen    <= 1'b0;
+      seu_seen     <= 1'b0;
     end else begin
       ro_busy_q  <= busy;
       // BUSY_SEEN (release 1.2): ro_busy since the previous header load; the
       // load cycle's own ro_busy counts for the next event
       busy_seen  <= ro_busy_q | (busy_seen && state != START);
+      // SEU_SEEN (release 2.1): seu_flag since the previous header load,
+      // counted as BUSY_SEEN is
+      seu_seen   <= seu_flag | (seu_seen && state != START);
       byte_index <= lowest;
 
       case (state)
@@ -170,8 +176,8 @@
         // Start bit, then header byte 0
         START: begin
           ro_d_q    <= 1'b1;
-          shift     <= {3'd0, busy_seen, event_overflow, event_l1id_invalid, parity_error,
-                        event_empty};
+          shift     <= {2'd0, seu_seen, busy_seen, event_overflow, event_l1id_invalid,
+                        parity_error, event_empty};
           bit_count <= '0;
           crc       <= '0;
           block     <= '0;
diff -ruN a/rtl/cm_regs.sv b/rtl/cm_regs.sv
--- a/rtl/cm_regs.sv
+++ b/rtl/cm_regs.sv
@@ -62,7 +62,7 @@
 
   // [15:8] chip, [7:4] base layers, [3:0] metal revision
   localparam logic [7:0]  CHIP_CODE         = 8'hCB;
-  localparam logic [7:0]  REVISION          = 8'h10;
+  localparam logic [7:0]  REVISION          = 8'h11;
   localparam logic [4:0]  CONTROL_RESET     = 5'h00;
   localparam logic [9:0]  LATENCY_RESET     = 10'h064;
 
