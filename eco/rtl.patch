--- a/rtl/edt_regs.sv
+++ b/rtl/edt_regs.sv
@@ -77,7 +77,7 @@
   localparam logic [1:0] DECERR = 2'b11;
 
   // reset values
-  localparam logic [31:0] ID_VALUE      = {24'hED7B01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE      = {24'hED7B02, 8'(LANES)};
   localparam logic [4:0]  CTRL_RESET    = 5'h1F;
   localparam logic [11:0] HIGH_RESET    = 12'd1536;
   localparam logic [11:0] LOW_RESET     = 12'd1024;
@@ -125,8 +125,8 @@
   logic [14:0]           shadow_b3;
   logic [3:0][7:0]       shadow_base;
   logic [3:0][7:0]       shadow_slope;
-  logic [2:0]            irq_status;
-  logic [2:0]            irq_enable;
+  logic [3:0]            irq_status;
+  logic [3:0]            irq_enable;
   logic [11:0]           map_tile;
   logic                  commit_request;
   logic                  snapshot_request;
@@ -134,7 +134,7 @@
 
   // core domain
   logic                  ctrl_in_reset;
-  logic [2:0]            event_pending;
+  logic [3:0]            event_pending;
   logic [63:0]           map_word;
   logic                  map_done;
   logic [63:0]           cycle_count;
@@ -145,6 +145,7 @@
   logic [LANES-1:0][31:0] pop_snapshot;
   logic                  above_high_before;
   logic                  idle_before;
+  logic                  overflow_before;
 
   // write channel
   logic        write_address_held;
@@ -259,12 +260,12 @@
           end
           IRQ_STATUS: begin
             if (write_strobe[0]) begin
-              irq_status <= (irq_status & ~write_data[2:0]) | event_pending;
+              irq_status <= (irq_status & ~write_data[3:0]) | event_pending;
             end
           end
           IRQ_ENABLE: begin
             if (write_strobe[0]) begin
-              irq_enable <= write_data[2:0];
+              irq_enable <= write_data[3:0];
             end
           end
           CURVE_B1: begin
@@ -312,8 +313,8 @@
       CTRL:           read_value = {27'd0, control};
       STATUS:         read_value = {4'd0, occupancy, 9'd0, map_done, idle_before, sweep_active, overflow_pending, above_high, init_done, core_in_reset};
       MARKS:          read_value = {4'd0, shadow_low, 4'd0, shadow_high};
-      IRQ_STATUS:     read_value = {29'd0, irq_status};
-      IRQ_ENABLE:     read_value = {29'd0, irq_enable};
+      IRQ_STATUS:     read_value = {28'd0, irq_status};
+      IRQ_ENABLE:     read_value = {28'd0, irq_enable};
       CURVE_B1:       read_value = {17'd0, shadow_b1};
       CURVE_B2:       read_value = {17'd0, shadow_b2};
       CURVE_B3:       read_value = {17'd0, shadow_b3};
@@ -434,9 +435,9 @@
   end
 
   // interrupt events, held until a clk cycle with ctrl_phase high while the control domain runs
-  logic [2:0] event_now;
+  logic [3:0] event_now;
 
-  assign event_now = {idle && !idle_before, above_high && !above_high_before, overflow_event};
+  assign event_now = {overflow_before && !overflow_pending, idle && !idle_before, above_high && !above_high_before, overflow_event};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -444,10 +445,12 @@
       event_pending <= '0;
       above_high_before <= 1'b0;
       idle_before <= 1'b0;
+      overflow_before <= 1'b0;
     end else begin
       ctrl_in_reset <= !ctrl_rst_n;
       above_high_before <= above_high;
       idle_before <= idle;
+      overflow_before <= overflow_pending;
       if (ctrl_phase && !ctrl_in_reset) begin
         event_pending <= event_now;
       end else begin
