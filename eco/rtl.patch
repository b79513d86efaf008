--- a/rtl/baguio_pkg.sv
+++ b/rtl/baguio_pkg.sv
@@ -24,7 +24,10 @@
   parameter int BIST_DRAIN     = 8;
 
   // Configuration fields, LSB first in frame order from bit 4
+  // adc_format, frame bit 41, stands first so that every older field keeps
+  // its bit indices in config_t and in the register names of the netlist.
   typedef struct packed {
+    logic            adc_format;
     logic [TAPS-1:0] code_b;
     logic [TAPS-1:0] code_a;
     logic            dsp_select;
--- a/rtl/ctrl_ring.sv
+++ b/rtl/ctrl_ring.sv
@@ -42,6 +42,7 @@
     frame_config.pair_count       = frame[36:35];
     frame_config.dsp_shift        = frame[39:37];
     frame_config.dsp_select       = frame[40];
+    frame_config.adc_format       = frame[41];
     frame_config.code_a           = frame[CODE_A_LSB +: TAPS];
     frame_config.code_b           = frame[CODE_B_LSB +: TAPS];
   end
@@ -79,6 +80,7 @@
     reload[36:35]              = readback_config.pair_count;
     reload[39:37]              = readback_config.dsp_shift;
     reload[40]                 = readback_config.dsp_select;
+    reload[41]                 = readback_config.adc_format;
     reload[CODE_A_LSB +: TAPS] = readback_config.code_a;
     reload[CODE_B_LSB +: TAPS] = readback_config.code_b;
     reload[STATUS_LSB +: 64]   = readback_status;
--- a/rtl/baguio_core.sv
+++ b/rtl/baguio_core.sv
@@ -63,6 +63,8 @@
   logic        sample_bearing_first;
   logic [13:0] sample_i;
   logic [13:0] sample_q;
+  logic [13:0] format_i;
+  logic [13:0] format_q;
   logic        pulse_b;
   logic        first_pair;
   logic        last_pair;
@@ -270,6 +272,12 @@
     .gate_enable          (gate_enable)
   );
 
+  // Turn offset binary into two's complement
+  // Only DC removal reads the converted samples. The sample registers' own
+  // hold paths and scan connections stay on the register outputs.
+  assign format_i = {sample_i[13] ^ config_active.adc_format, sample_i[12:0]};
+  assign format_q = {sample_q[13] ^ config_active.adc_format, sample_q[12:0]};
+
   // DC offset removal
   dc_remove u_dc_remove (
     .clk                  (core_clk),
@@ -280,8 +288,8 @@
     .sample_valid         (sample_valid),
     .sample_first         (sample_first),
     .sample_bearing_first (sample_bearing_first),
-    .sample_i             (sample_i),
-    .sample_q             (sample_q),
+    .sample_i             (format_i),
+    .sample_q             (format_q),
     .y_valid              (y_valid),
     .y_first              (y_first),
     .y_i                  (y_i),
