diff -ruN a/rtl/anmf.sv b/rtl/anmf.sv
--- a/rtl/anmf.sv
+++ b/rtl/anmf.sv
@@ -61,6 +61,7 @@
     logic [15:0] cfg_threshold;
     logic [29:0] cfg_loading;
     logic [10:0] cfg_segments;
+    logic [7:0]  cfg_bin_mask;
     logic        steer_write_valid;
     logic [5:0]  steer_write_index;
     logic [31:0] steer_write_data;
@@ -81,6 +82,7 @@
         .ring_rst_n           (ring_rst_n),
         .clk_core             (clk_core),
         .core_rst_n           (core_rst_n),
+        .test_mode            (test_mode),
         .ring_in_valid        (ring_in_valid),
         .ring_in_data         (ring_in_data),
         .ring_out_valid       (ring_out_valid),
@@ -89,6 +91,7 @@
         .cfg_threshold        (cfg_threshold),
         .cfg_loading          (cfg_loading),
         .cfg_segments         (cfg_segments),
+        .cfg_bin_mask         (cfg_bin_mask),
         .steer_write_valid    (steer_write_valid),
         .steer_write_index    (steer_write_index),
         .steer_write_data     (steer_write_data),
@@ -201,6 +204,8 @@
     logic [1:0]  lanes_done;
     logic [15:0] segment_threshold0;
     logic [15:0] segment_threshold1;
+    logic [7:0]  segment_mask0;
+    logic [7:0]  segment_mask1;
 
     logic        result_valid;
     logic [15:0] result_range;
@@ -256,6 +261,7 @@
         .cfg_segments       (cfg_segments),
         .cfg_loading        (cfg_loading),
         .cfg_threshold      (cfg_threshold),
+        .cfg_bin_mask       (cfg_bin_mask),
         .written_count      (written_count),
         .engine_next        (engine_next),
         .snap0_b_enable     (snap0_b_enable),
@@ -289,7 +295,9 @@
         .factor_done        (factor_done),
         .lanes_done         (lanes_done),
         .segment_threshold0 (segment_threshold0),
-        .segment_threshold1 (segment_threshold1)
+        .segment_threshold1 (segment_threshold1),
+        .segment_mask0      (segment_mask0),
+        .segment_mask1      (segment_mask1)
     );
 
     // ------------------------------------------------------------------------
@@ -399,6 +407,8 @@
         .result_room        (result_room),
         .segment_threshold0 (segment_threshold0),
         .segment_threshold1 (segment_threshold1),
+        .segment_mask0      (segment_mask0),
+        .segment_mask1      (segment_mask1),
         .report_valid       (report_valid),
         .report_ready       (report_ready),
         .report_data        (report_data)
diff -ruN a/rtl/anmf_cov_engine.sv b/rtl/anmf_cov_engine.sv
--- a/rtl/anmf_cov_engine.sv
+++ b/rtl/anmf_cov_engine.sv
@@ -11,6 +11,7 @@
     input  logic [10:0] cfg_segments,
     input  logic [29:0] cfg_loading,
     input  logic [15:0] cfg_threshold,
+    input  logic [7:0]  cfg_bin_mask,
 
     input  logic [7:0]  written_count,
     output logic [7:0]  engine_next,
@@ -49,7 +50,9 @@
     output logic [1:0]  factor_done,
     input  logic [1:0]  lanes_done,
     output logic [15:0] segment_threshold0,
-    output logic [15:0] segment_threshold1
+    output logic [15:0] segment_threshold1,
+    output logic [7:0]  segment_mask0,
+    output logic [7:0]  segment_mask1
 );
 
     // ------------------------------------------------------------------------
@@ -129,6 +132,7 @@
     logic [5:0]  term;
     logic [29:0] loading_held;
     logic [15:0] threshold_held;
+    logic [7:0]  mask_held;
 
     // A Cholesky may start while the last write-back of its slot is in
     // flight. That write reaches the macro at most 4 cycles after the start,
@@ -267,6 +271,61 @@
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Bin masks
+    // ------------------------------------------------------------------------
+    // Captured with the threshold and banked with it. Each mask register has
+    // a clock gate, so that the released clock tree takes one new sink per
+    // register instead of eight.
+    logic mask_held_clk;
+    logic segment_mask0_clk;
+    logic segment_mask1_clk;
+
+    anmf_clock_gate u_mask_held_gate (
+        .clk         (clk),
+        .enable      (run && cholesky_start),
+        .test_enable (test_mode),
+        .gated_clk   (mask_held_clk)
+    );
+
+    anmf_clock_gate u_segment_mask0_gate (
+        .clk         (clk),
+        .enable      ((state == FACTOR) && cholesky_done && !factor_bank),
+        .test_enable (test_mode),
+        .gated_clk   (segment_mask0_clk)
+    );
+
+    anmf_clock_gate u_segment_mask1_gate (
+        .clk         (clk),
+        .enable      ((state == FACTOR) && cholesky_done && factor_bank),
+        .test_enable (test_mode),
+        .gated_clk   (segment_mask1_clk)
+    );
+
+    always_ff @(posedge mask_held_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            mask_held <= '0;
+        end else begin
+            mask_held <= cfg_bin_mask;
+        end
+    end
+
+    always_ff @(posedge segment_mask0_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            segment_mask0 <= '0;
+        end else begin
+            segment_mask0 <= mask_held;
+        end
+    end
+
+    always_ff @(posedge segment_mask1_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            segment_mask1 <= '0;
+        end else begin
+            segment_mask1 <= mask_held;
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Snapshot read
     // ------------------------------------------------------------------------
diff -ruN a/rtl/anmf_detector.sv b/rtl/anmf_detector.sv
--- a/rtl/anmf_detector.sv
+++ b/rtl/anmf_detector.sv
@@ -19,6 +19,8 @@
     output logic        result_room,
     input  logic [15:0] segment_threshold0,
     input  logic [15:0] segment_threshold1,
+    input  logic [7:0]  segment_mask0,
+    input  logic [7:0]  segment_mask1,
 
     output logic        report_valid,
     input  logic        report_ready,
@@ -94,6 +96,33 @@
     );
 
     // ------------------------------------------------------------------------
+    // Bin mask
+    // ------------------------------------------------------------------------
+    // The mask bit of each result travels beside the pipeline. It has a clock
+    // gate of its own with the pipeline's enable, because the pipeline gate's
+    // leaf buffers in the released tree have three free inputs, not seven.
+    logic [7:0]        result_mask;
+    logic [STAGES-1:0] masked;
+    logic              mask_clk;
+
+    assign result_mask = result_bank ? segment_mask1 : segment_mask0;
+
+    anmf_clock_gate u_mask_gate (
+        .clk         (clk),
+        .enable      (accept | (|valid[STAGES-2:0])),
+        .test_enable (test_mode),
+        .gated_clk   (mask_clk)
+    );
+
+    always_ff @(posedge mask_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            masked <= '0;
+        end else begin
+            masked <= {masked[STAGES-2:0], result_mask[result_bin]};
+        end
+    end
+
+    // ------------------------------------------------------------------------
     // Stage 0: exponents and norm mantissas
     // ------------------------------------------------------------------------
     logic [35:0] code_y;
@@ -397,7 +426,8 @@
     // ------------------------------------------------------------------------
     // Stage 7: comparison
     // ------------------------------------------------------------------------
-    // Detect when m1 * 2^(e1 + 16) > eta * m2 * 2^e2
+    // Detect when m1 * 2^(e1 + 16) > eta * m2 * 2^e2. A result of a masked
+    // bin then leaves the pipeline like one below threshold.
     logic [47:0] other_operand;
     logic        detect;
 
@@ -414,7 +444,7 @@
         .clk          (clk),
         .rst_n        (rst_n),
         .test_mode    (test_mode),
-        .push         (detect),
+        .push         (detect & ~masked[STAGES-1]),
         .push_data    ({s6_tag, s6_e1, s6_m1, s6_e2, s6_m2}),
         .count        (queued),
         .report_valid (report_valid),
diff -ruN a/rtl/anmf_ring_core_port.sv b/rtl/anmf_ring_core_port.sv
--- a/rtl/anmf_ring_core_port.sv
+++ b/rtl/anmf_ring_core_port.sv
@@ -5,6 +5,7 @@
 module anmf_ring_core_port (
     input  logic        clk_core,
     input  logic        core_rst_n,
+    input  logic        test_mode,
     output logic        core_alive,
 
     // Ring domain
@@ -23,6 +24,7 @@
     output logic [15:0] cfg_threshold,
     output logic [29:0] cfg_loading,
     output logic [10:0] cfg_segments,
+    output logic [7:0]  cfg_bin_mask,
 
     // Steering load
     output logic        steer_write_valid,
@@ -42,6 +44,7 @@
 );
 
     localparam logic [2:0] ADDRESS_CONTROL    = 3'd0;
+    localparam logic [2:0] ADDRESS_BIN_MASK   = 3'd1;
     localparam logic [2:0] ADDRESS_THRESHOLD  = 3'd2;
     localparam logic [2:0] ADDRESS_LOADING    = 3'd3;
     localparam logic [2:0] ADDRESS_GEOMETRY   = 3'd4;
@@ -186,6 +189,25 @@
         end
     end
 
+    // The bin mask copy has a clock gate, which takes one input of the
+    // released clock tree for its eight registers
+    logic bin_mask_clk;
+
+    anmf_clock_gate u_bin_mask_gate (
+        .clk         (clk_core),
+        .enable      (command_confirmed && captured_address == ADDRESS_BIN_MASK),
+        .test_enable (test_mode),
+        .gated_clk   (bin_mask_clk)
+    );
+
+    always_ff @(posedge bin_mask_clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            cfg_bin_mask <= '0;
+        end else begin
+            cfg_bin_mask <= captured_data[7:0];
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Status channel to the ring
     // ------------------------------------------------------------------------
diff -ruN a/rtl/anmf_ring_slice.sv b/rtl/anmf_ring_slice.sv
--- a/rtl/anmf_ring_slice.sv
+++ b/rtl/anmf_ring_slice.sv
@@ -9,6 +9,7 @@
     input  logic        ring_rst_n,
     input  logic        clk_core,
     input  logic        core_rst_n,
+    input  logic        test_mode,
 
     // Register ring
     input  logic        ring_in_valid,
@@ -21,6 +22,7 @@
     output logic [15:0] cfg_threshold,
     output logic [29:0] cfg_loading,
     output logic [10:0] cfg_segments,
+    output logic [7:0]  cfg_bin_mask,
 
     // Core-domain steering load
     output logic        steer_write_valid,
@@ -47,8 +49,12 @@
     localparam logic [2:0] ADDRESS_STEER_INDEX = 3'd5;
     localparam logic [2:0] ADDRESS_STEER_DATA  = 3'd6;
     localparam logic [2:0] ADDRESS_COMMIT      = 3'd7;
+    localparam logic [7:0] ADDRESS_BIN_MASK    = 8'h08;
 
-    localparam logic [2:0] RESEND_DONE = 3'd4;
+    // BIN_MASK travels under a command code that no ring register uses
+    localparam logic [2:0] COMMAND_BIN_MASK = 3'd1;
+
+    localparam logic [2:0] RESEND_DONE = 3'd5;
     localparam logic [1:0] AGE_IDLE    = 2'd0;
     localparam logic [1:0] AGE_CONFIRM = 2'd3;
 
@@ -94,6 +100,7 @@
     anmf_ring_core_port u_core_port (
         .clk_core             (clk_core),
         .core_rst_n           (core_rst_n),
+        .test_mode            (test_mode),
         .core_alive           (core_alive),
         .ring_alive           (ring_alive),
         .command_request      (command_request),
@@ -108,6 +115,7 @@
         .cfg_threshold        (cfg_threshold),
         .cfg_loading          (cfg_loading),
         .cfg_segments         (cfg_segments),
+        .cfg_bin_mask         (cfg_bin_mask),
         .steer_write_valid    (steer_write_valid),
         .steer_write_index    (steer_write_index),
         .steer_write_data     (steer_write_data),
@@ -247,6 +255,7 @@
     logic       write_steer_index;
     logic       write_steer_data;
     logic       write_commit;
+    logic       write_bin_mask;
     logic       channel_write;
     logic       busy;
     logic       commit_pending_status;
@@ -263,9 +272,10 @@
     assign write_steer_index = address_in_map && register_address[2:0] == ADDRESS_STEER_INDEX;
     assign write_steer_data  = address_in_map && register_address[2:0] == ADDRESS_STEER_DATA;
     assign write_commit      = address_in_map && register_address[2:0] == ADDRESS_COMMIT;
+    assign write_bin_mask    = write_strobe && register_address == ADDRESS_BIN_MASK;
 
     assign channel_write = write_control || write_threshold || write_loading || write_geometry
-                        || write_steer_data || write_commit;
+                        || write_steer_data || write_commit || write_bin_mask;
 
     assign drop = (channel_write && busy)
                || ((write_steer_data || write_commit) && (commit_pending_status || held))
@@ -281,6 +291,7 @@
     logic [29:0] loading;
     logic [10:0] geometry;
     logic [5:0]  steer_index;
+    logic [7:0]  bin_mask;
 
     // A core reset seen in the same cycle as a CONTROL write wins
     always_ff @(posedge clk_ring or negedge ring_rst_n) begin
@@ -299,6 +310,7 @@
             loading     <= '0;
             geometry    <= 11'd2;
             steer_index <= '0;
+            bin_mask    <= '0;
         end else begin
             if (accept && write_threshold) begin
                 threshold <= write_data[15:0];
@@ -309,6 +321,9 @@
             if (accept && write_geometry) begin
                 geometry <= write_data[10:0];
             end
+            if (accept && write_bin_mask) begin
+                bin_mask <= write_data[7:0];
+            end
             if (write_steer_index) begin
                 steer_index <= write_data[5:0];
             end else if (accept && write_steer_data) begin
@@ -388,7 +403,8 @@
             3'd0:    resend_address = ADDRESS_CONTROL;
             3'd1:    resend_address = ADDRESS_THRESHOLD;
             3'd2:    resend_address = ADDRESS_LOADING;
-            default: resend_address = ADDRESS_GEOMETRY;
+            3'd3:    resend_address = ADDRESS_GEOMETRY;
+            default: resend_address = COMMAND_BIN_MASK;
         endcase
     end
 
@@ -397,7 +413,8 @@
             3'd0:    resend_data = {31'd0, control_enable};
             3'd1:    resend_data = {16'd0, threshold};
             3'd2:    resend_data = {2'd0, loading};
-            default: resend_data = {21'd0, geometry};
+            3'd3:    resend_data = {21'd0, geometry};
+            default: resend_data = {24'd0, bin_mask};
         endcase
     end
 
@@ -430,7 +447,7 @@
             command_address <= resend_address;
             command_data    <= resend_data;
         end else if (write_send) begin
-            command_address <= register_address[2:0];
+            command_address <= write_bin_mask ? COMMAND_BIN_MASK : register_address[2:0];
             command_index   <= steer_index;
             command_data    <= write_data;
         end
@@ -449,6 +466,7 @@
             8'h03:   read_data = {2'd0, loading};
             8'h04:   read_data = {21'd0, geometry};
             8'h05:   read_data = {26'd0, steer_index};
+            8'h08:   read_data = {24'd0, bin_mask};
             default: read_data = '0;
         endcase
     end
