--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -27,6 +27,9 @@
 
   localparam int SNAPSHOT = 3;
 
+  // Metal revision in ID bits 7:4
+  localparam logic [3:0] REVISION = 4'd1;
+
   // Word addresses
   localparam logic [9:0] ID = 10'h000;
   localparam logic [9:0] STATUS = 10'h001;
@@ -97,6 +100,7 @@
     if (apb_paddr[1:0] == 2'b00) begin
       if (word == ID) begin
         read_value[3:0] = 4'(LANES);
+        read_value[7:4] = REVISION;
       end
       if (word == STATUS) begin
         read_value[0] = idle_seen;
--- a/rtl/rop_blender.sv
+++ b/rtl/rop_blender.sv
@@ -110,6 +110,7 @@
   logic [BANKS-1:0][WORD_WIDTH-1:0]  bank_data;
   logic [BANKS-1:0][WORD_WIDTH-1:0]  read_data;
   logic                              tile_io_idle;
+  logic                              leave_idle;
   logic                              load_last_error;
 
   // Configuration
@@ -320,6 +321,7 @@
     .bank_address(command_address),
     .bank_data(command_data),
     .read_data(read_data),
+    .leave_idle(leave_idle),
     .load_last_error(load_last_error),
     .idle(tile_io_idle)
   );
@@ -352,6 +354,9 @@
     idle_status <= pipe_idle;
   end
 
+  // Start a new batch in the first busy cycle after idle
+  assign leave_idle = idle_status & ~pipe_idle;
+
   // Active state, commits and counters
   config_sync configuration (
     .clk(core_clk),
--- a/rtl/tile_io.sv
+++ b/rtl/tile_io.sv
@@ -37,6 +37,7 @@
   input  logic [BANKS-1:0][WORD_WIDTH-1:0] read_data,
 
   // Status
+  input  logic                             leave_idle,
   output logic                             load_last_error,
   output logic                             idle
 );
@@ -162,11 +163,15 @@
   end
 
   // Check ld_tlast against the count, which wins
+  // The error covers the work since the block was last idle, so it clears as the block leaves idle.
+  // A LOAD beat is checked some cycles after that, so a set and a clear never meet, and a set wins.
   always_ff @(posedge clk) begin
     if (reset) begin
       load_last_error <= 1'b0;
     end else if (loading & load_valid & (load_last != (beat == 7'd127))) begin
       load_last_error <= 1'b1;
+    end else if (leave_idle) begin
+      load_last_error <= 1'b0;
     end
   end
 
