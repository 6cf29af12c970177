--- a/rtl/rdu_regs.sv
+++ b/rtl/rdu_regs.sv
@@ -1,7 +1,7 @@
 // Register port on reg_clk with enables, status and sticky flag clears.
 module rdu_regs #(
   parameter int         CHANNELS = 4,
-  parameter logic [7:0] VERSION  = 8'h01
+  parameter logic [7:0] VERSION  = 8'h02
 ) (
   input  logic                reg_clk,
   input  logic                reg_rst,
--- a/rtl/rdu_top.sv
+++ b/rtl/rdu_top.sv
@@ -3,7 +3,7 @@
   parameter int         CHANNELS    = 3,
   parameter int         CHANNEL_W   = (CHANNELS > 1) ? $clog2(CHANNELS) : 1,
   parameter int         SCAN_CHAINS = 17,
-  parameter logic [7:0] VERSION     = 8'h01
+  parameter logic [7:0] VERSION     = 8'h02
 ) (
   // CLOCKS AND RESETS
   input  logic                   clk,
--- a/tb/rdu_tb.sv
+++ b/tb/rdu_tb.sv
@@ -13,7 +13,7 @@
   localparam int NEVER          = 1 << 30;
   localparam int POOL           = 1 << 16;       // random words drawn at time 0
 
-  localparam logic [31:0] ID_VALUE  = 32'h5244_0103;
+  localparam logic [31:0] ID_VALUE  = 32'h5244_0203;
   localparam logic [63:0] QUIET_NAN = 64'h7FF8_0000_0000_0000;
 
   localparam logic [3:0] ADDR_ID       = 4'h0;
