--- a/rtl/host_port.sv
+++ b/rtl/host_port.sv
@@ -84,6 +84,7 @@
   logic [3:0]    opcode;
   logic          bounds_legal;
   logic [7:0]    credit_legal;
+  logic          reserved_clear;
   logic          packet_legal;
 
   // ---------------------------------------------------------------------------
@@ -176,8 +177,13 @@
     assign credit_legal[engine] = limit[3] ? (limit[2:0] == 3'd0) : (limit[2:0] != 3'd0);
   end
 
-  assign packet_legal = ((opcode == OPCODE_BOUNDS) & bounds_legal)
-                      | ((opcode == OPCODE_CREDITS) & (&credit_legal));
+  // Reserved bits of every packet, and the gaps between the ring bounds
+  assign reserved_clear = ~|head_data[121:32]
+                        & ((opcode != OPCODE_BOUNDS) | ~|{head_data[31:25], head_data[15:9]});
+
+  assign packet_legal = (((opcode == OPCODE_BOUNDS) & bounds_legal)
+                      | ((opcode == OPCODE_CREDITS) & (&credit_legal)))
+                      & reserved_clear;
 
   // ---------------------------------------------------------------------------
   // Configuration barrier
