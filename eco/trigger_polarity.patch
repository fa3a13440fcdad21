diff --git a/rtl/prd_regs.sv b/rtl/prd_regs.sv
index 2f9914d..98e740c 100644
--- a/rtl/prd_regs.sv
+++ b/rtl/prd_regs.sv
@@ -27,6 +27,7 @@ module prd_regs #(
   output logic [7:0]            cap_off,
   output logic [7:0]            log_addr,
   output logic [3:0]            ro_mask,
+  output logic                  trig_pol,
 
   // command pulses
   output logic                  arm,
@@ -70,7 +71,8 @@ module prd_regs #(
   localparam logic [7:0]  ADDR_LOG_LO    = 8'h0D;
   localparam logic [7:0]  ADDR_LOG_HI    = 8'h0E;
   localparam logic [7:0]  ADDR_RO_MASK   = 8'h40;
-  localparam logic [31:0] ID_VALUE       = 32'h5052_4401;
+  localparam logic [7:0]  ADDR_TRIG_POL  = 8'h41;
+  localparam logic [31:0] ID_VALUE       = 32'h5052_4402;
   localparam logic [7:0]  WIN_LEN_RESET  = 8'd224;
   localparam logic [3:0]  RO_MASK_RESET  = 4'hF;
 
@@ -291,6 +293,7 @@ module prd_regs #(
       cap_off <= '0;
       log_addr <= '0;
       ro_mask <= RO_MASK_RESET;
+      trig_pol <= 1'b0;
     end else begin
       case (addr)
         ADDR_REPS:      reps <= wdata[13:0];
@@ -300,6 +303,7 @@ module prd_regs #(
         ADDR_CAP_OFF:   cap_off <= wdata[7:0];
         ADDR_LOG_ADDR:  log_addr <= wdata[7:0];
         ADDR_RO_MASK:   ro_mask <= wdata[3:0];
+        ADDR_TRIG_POL:  trig_pol <= wdata[0];
         default: begin
         end
       endcase
@@ -344,6 +348,7 @@ module prd_regs #(
       ADDR_LOG_LO:    read_value = log_entry[31:0];
       ADDR_LOG_HI:    read_value = log_entry[63:32];
       ADDR_RO_MASK:   read_value = {28'd0, ro_mask};
+      ADDR_TRIG_POL:  read_value = {31'd0, trig_pol};
       default: begin
       end
     endcase
diff --git a/rtl/prd_timer.sv b/rtl/prd_timer.sv
index b4c67b3..14b0747 100644
--- a/rtl/prd_timer.sv
+++ b/rtl/prd_timer.sv
@@ -8,6 +8,7 @@ module prd_timer #(
   input  logic        rst_n,
 
   input  logic        trig,
+  input  logic        trig_pol,
   input  logic        mbist_en,
 
   // commands and settings
@@ -100,7 +101,9 @@ module prd_timer #(
     end
   end
 
-  assign trig_event = trig_now && !trig_last;
+  // Compare both samples under the same polarity, so that a change of the
+  // polarity alone never makes an event.
+  assign trig_event = (trig_now ^ trig_pol) && !(trig_last ^ trig_pol);
 
   // Decide whether this trigger starts a repetition or a capture
   assign open_for_trigger = ((run_state == STATE_ARMED) && !started_all)
diff --git a/rtl/prd_top.sv b/rtl/prd_top.sv
index e9d1dc9..2fc2b60 100644
--- a/rtl/prd_top.sv
+++ b/rtl/prd_top.sv
@@ -111,6 +111,7 @@ module prd_top #(
   logic [7:0]          cap_off;
   logic [7:0]          log_addr;
   logic [3:0]          ro_mask;
+  logic                trig_pol;
   logic                arm;
   logic                capture;
   logic                tmpl_write;
@@ -265,6 +266,7 @@ module prd_top #(
     .cap_off        (cap_off),
     .log_addr       (log_addr),
     .ro_mask        (ro_mask),
+    .trig_pol       (trig_pol),
     .arm            (arm),
     .capture        (capture),
     .tmpl_write     (tmpl_write),
@@ -292,6 +294,7 @@ module prd_top #(
     .clk          (clk),
     .rst_n        (core_rst_n),
     .trig         (trig),
+    .trig_pol     (trig_pol),
     .mbist_en     (mbist_on),
     .arm          (arm),
     .capture      (capture),
