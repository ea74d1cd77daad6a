--- a/rtl/dseq_session_params.v
+++ b/rtl/dseq_session_params.v
@@ -21,6 +21,7 @@
 );
 
   localparam [31:0] ID_VALUE = 32'h4C445351;
+  localparam [3:0] REVISION = 4'h2;
 
   function [4:0] clamp_log2;
     input [4:0] value;
@@ -148,7 +149,7 @@
   wire [31:0] status_word;
   reg  [31:0] read_value;
 
-  assign status_word = {6'd0, p1_active, p0_active, 6'd0, mbist_lock, alive};
+  assign status_word = {REVISION, 2'd0, p1_active, p0_active, 6'd0, mbist_lock, alive};
 
   always @(*) begin
     if (is_id)
--- a/rtl/dseq_tap.v
+++ b/rtl/dseq_tap.v
@@ -1,5 +1,5 @@
 module dseq_tap #(
-  parameter [31:0] IDCODE = 32'h1D5E0001
+  parameter [31:0] IDCODE = 32'h2D5E0001
 ) (
   input  wire        tck,
   input  wire        trst_n,
--- a/tb/dseq_ref_model.sv
+++ b/tb/dseq_ref_model.sv
@@ -36,10 +36,10 @@
   localparam bit [23:0] FILLER_ITT_HIGH = 24'hFFFFFF;
 
   localparam bit [31:0] ID_VALUE = 32'h4C445351;
-  localparam bit [31:0] IDCODE_VALUE = 32'h1D5E0001;
+  localparam bit [31:0] IDCODE_VALUE = 32'h2D5E0001;
 
   // metal revision in STATUS bits 31:28, reserved and 0 in the base layout
-  localparam bit [3:0] STATUS_REVISION = 4'h0;
+  localparam bit [3:0] STATUS_REVISION = 4'h2;
 
   // word builders
 
