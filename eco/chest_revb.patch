--- rtl/chest.sv
+++ rtl/chest.sv
@@ -181,7 +181,6 @@ module chest
     .desc_ready            (desc_ready),
     .desc_data             (desc_data),
     .cfg_gate              (cfg_gate),
-    .cfg_narrow_missed     (cfg_narrow_missed),
     .cfg_threshold         (cfg_threshold),
     .context_reset_pending (context_reset_pending),
     .context_reset_done    (context_reset_done),
@@ -254,6 +253,7 @@ module chest
     .taps_bin            (taps_bin),
     .taps_release        (taps_release),
     .occasion_table      (occasion_table),
+    .cfg_narrow_missed   (cfg_narrow_missed),
     .track_clear_valid   (track_clear_valid),
     .track_clear_context (track_clear_context),
     .fit_list_valid      (fit_list_valid),
--- rtl/chest_assoc.sv
+++ rtl/chest_assoc.sv
@@ -13,6 +13,7 @@ module chest_assoc
   output logic                                 taps_release,
 
   input  occasion_t [3:0]                      occasion_table,
+  input  logic                                 cfg_narrow_missed,  // ASSOC_CTRL[4], read every cycle
   input  logic                                 track_clear_valid,
   input  logic [1:0]                           track_clear_context,
 
@@ -36,13 +37,17 @@ module chest_assoc
     DONE
   } state_t;
 
-  // Revision B narrows the gate here, for a track that missed the latest occasion.
+  // A track that missed the latest occasion gets at most one bin while the narrow gate is enabled.
   function automatic logic [3:0] track_gate(
     input logic [3:0] gate,
     input logic       narrow_missed,
     input logic       latest_present
   );
-    track_gate = gate;
+    if (narrow_missed && !latest_present && (gate > 4'd1)) begin
+      track_gate = 4'd1;
+    end else begin
+      track_gate = gate;
+    end
   endfunction
 
   function automatic int pair(input int i, input int j);
@@ -252,7 +257,7 @@ module chest_assoc
     if (precompute) begin
       for (int i = 0; i < TRACKS; i++) begin
         candidate_q[i] <= second_next
-                        | (distance_next[i] <= BIN_W'(track_gate(gate_q, record.narrow_missed, track_presence[i][0])));
+                        | (distance_next[i] <= BIN_W'(track_gate(gate_q, cfg_narrow_missed, track_presence[i][0])));
         for (int j = i + 1; j < TRACKS; j++) begin
           before_q[pair(i, j)] <= key_next[i] <= key_next[j];
         end
--- rtl/chest_intake.sv
+++ rtl/chest_intake.sv
@@ -21,7 +21,6 @@ module chest_intake
 
   // Configuration and context reset
   input  logic [3:0]      cfg_gate,
-  input  logic            cfg_narrow_missed,
   input  logic [7:0]      cfg_threshold,
   input  logic [3:0]      context_reset_pending,
   output logic [3:0]      context_reset_done,
@@ -587,7 +586,6 @@ module chest_intake
     logic [2:0]   record_region_slot;
     logic [3:0]   record_history;
     logic [3:0]   record_gate;
-    logic         record_narrow_missed;
     logic [7:0]   record_threshold;
     frame_info_t  frame_info [ANTENNAS];
     frame_info_t [ANTENNAS-1:0] frame_info_packed;
@@ -606,7 +604,7 @@ module chest_intake
       records[id].region_slot = record_region_slot;
       records[id].history = record_history;
       records[id].gate = record_gate;
-      records[id].narrow_missed = record_narrow_missed;
+      records[id].narrow_missed = 1'b0;
       records[id].threshold = record_threshold;
       records[id].frame_info = frame_info_packed;
     end
@@ -632,7 +630,6 @@ module chest_intake
         record_region_slot <= ring_pointer[start_region_context];
         record_history <= 4'd1;
         record_gate <= cfg_gate;
-        record_narrow_missed <= cfg_narrow_missed;
         record_threshold <= cfg_threshold;
       end
       if (record_update && frame_close) begin
--- rtl/chest_pkg.sv
+++ rtl/chest_pkg.sv
@@ -60,7 +60,7 @@ package chest_pkg;
     logic [2:0]           region_slot;
     logic [3:0]           history;        // valid ring occasions including this one, 1..8
     logic [3:0]           gate;           // association gate width, bins
-    logic                 narrow_missed;  // reserved enable, always 0 in revision A
+    logic                 narrow_missed;  // reserved, always 0
     logic [7:0]           threshold;      // detection threshold, unsigned 4.4
     frame_info_t [ANTENNAS-1:0] frame_info;
   } occasion_t;
--- rtl/chest_regs_core.sv
+++ rtl/chest_regs_core.sv
@@ -78,7 +78,7 @@ module chest_regs_core
   end
 
   // ASSOCIATION CONTROL WORD
-  // The gate width sits alone behind its clock gate; revision B adds its enable bit to this leaf.
+  // The gate width and the narrow gate enable share one clock gate.
   logic assoc_ctrl_load;
   logic assoc_ctrl_clock;
 
@@ -94,14 +94,13 @@ module chest_regs_core
   always_ff @(posedge assoc_ctrl_clock) begin
     if (!rst_n) begin
       cfg_gate <= GATE_RESET;
+      cfg_narrow_missed <= 1'b0;
     end else begin
       cfg_gate <= request_wdata[3:0];
+      cfg_narrow_missed <= request_wdata[4];
     end
   end
 
-  // Revision A has no flop for the narrow gate enable, so the bit reads 0 and writes to it are lost
-  assign cfg_narrow_missed = 1'b0;
-
   // DETECTION CONTROL
   always_ff @(posedge clk) begin
     if (!rst_n) begin
