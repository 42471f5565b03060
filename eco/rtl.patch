ECO 1, broadcast configuration: the RTL change (engine_config and minke), for patch -p1
diff -Naur a/rtl/engine_config.sv b/rtl/engine_config.sv
--- a/rtl/engine_config.sv
+++ b/rtl/engine_config.sv
@@ -1,7 +1,9 @@
 // Engine number, enable and round count, all set in-band at the ring's middle stage. Every enumeration beat
 // renumbers the engine, and configuration beats addressed to a numbered engine are taken and act from the next
-// cycle. Status replies and invalid-setting words are formed in the cycle after their beat and pushed one cycle
-// later, which keeps them clear of ingest's jet-dropped words, so one status word a cycle reaches the queue.
+// cycle. A configuration beat to the broadcast address 15 acts on every numbered engine and travels on
+// unchanged: it acts without emptying its slot. Status replies and invalid-setting words are formed in the cycle
+// after their beat and pushed one cycle later, which keeps them clear of ingest's jet-dropped words, so one
+// status word a cycle reaches the queue.
 module engine_config (
   input  logic         clk,
   input  logic         rst,
@@ -14,7 +16,7 @@
   output logic         numbered,
   output logic         enable,
   output logic [1:0]   rounds,
-  output logic         cfg_take,
+  output logic         cfg_empty,
   output logic         renumber,
   output logic [3:0]   renumber_value,
   output logic         status_push,
@@ -30,6 +32,12 @@
   localparam logic [4:0] CODE_DROPPED = 5'd2;
   localparam logic [4:0] CODE_INVALID = 5'd3;
 
+  localparam logic [3:0] BROADCAST = 4'd15;
+
+  logic        config_beat;
+  logic        own_address;
+  logic        broadcast;
+  logic        cfg_take;
   logic [3:0]  select;
   logic [15:0] value;
   logic        set_rounds;
@@ -53,8 +61,12 @@
   assign value = ring_mid[15:0];
   assign renumber = !rst && ring_mid[146] && ring_mid[145:144] == KIND_ENUMERATE;
   assign renumber_value = ring_mid[3:0] + 4'd1;
-  assign cfg_take = !rst && numbered && ring_mid[146] && ring_mid[145:144] == KIND_CONFIG
-                    && ring_mid[143:140] == number;
+  assign config_beat = !rst && numbered && ring_mid[146] && ring_mid[145:144] == KIND_CONFIG;
+  assign own_address = ring_mid[143:140] == number;
+  assign broadcast = ring_mid[143:140] == BROADCAST;
+  // the beat acts here; it leaves an empty slot only when it was addressed to this engine alone
+  assign cfg_take = config_beat && (own_address || broadcast);
+  assign cfg_empty = config_beat && own_address && !broadcast;
   assign set_rounds = select == SELECT_ROUNDS && value[1:0] != 2'd0;
   assign set_enable = select == SELECT_ENABLE;
   assign invalid = select != SELECT_STATUS && !set_rounds && !set_enable;
diff -Naur a/rtl/minke.sv b/rtl/minke.sv
--- a/rtl/minke.sv
+++ b/rtl/minke.sv
@@ -50,7 +50,7 @@
   logic         numbered;
   logic         engine_enable;
   logic [1:0]   rounds;
-  logic         cfg_take;
+  logic         cfg_empty;
   logic         renumber;
   logic [3:0]   renumber_value;
   logic         status_push;
@@ -190,7 +190,7 @@
     .res_out,
     .ring_mid,
     .res_mid,
-    .take           (ingest_take || cfg_take),
+    .take           (ingest_take || cfg_empty),
     .renumber,
     .renumber_value,
     .insert,
@@ -209,7 +209,7 @@
     .numbered,
     .enable             (engine_enable),
     .rounds,
-    .cfg_take,
+    .cfg_empty,
     .renumber,
     .renumber_value,
     .status_push,
