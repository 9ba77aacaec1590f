diff --git a/rtl/guapore_qec.sv b/rtl/guapore_qec.sv
index 5da0a01..6ddecbc 100644
--- a/rtl/guapore_qec.sv
+++ b/rtl/guapore_qec.sv
@@ -84,6 +84,7 @@ module guapore_qec (
   ramp_config_t            ramp_config_ring;
   fetch_request_t [2:0]    fetch_request_ring;
   fetch_response_t [2:0]   fetch_response_ring;
+  logic [2:0]              config_pending;
   logic [2:0]              fetch_response_update;
 
   qec_ring u_ring (
@@ -100,6 +101,7 @@ module guapore_qec (
     .stop_request          (stop_request),
     .stop_ack              (stop_ack),
     .domain_ready          ({rst_ramp_n, rst_adc_n, rst_dsp_n}),
+    .config_pending        (config_pending),
     .fetch_request         (fetch_request_ring),
     .fetch_response        (fetch_response_ring),
     .fetch_response_update (fetch_response_update)
@@ -117,6 +119,7 @@ module guapore_qec (
     .src_por_n    (rst_ring_n),
     .src_value    (dsp_config_ring),
     .src_busy     (),
+    .src_pending  (config_pending[0]),
     .dst_clk_free (clk_dsp),
     .dst_clk      (clk_dsp_gated),
     .dst_rst_n    (rst_dsp_region_n[2]),
@@ -132,6 +135,7 @@ module guapore_qec (
     .src_por_n    (rst_ring_n),
     .src_value    (adc_config_ring),
     .src_busy     (),
+    .src_pending  (config_pending[1]),
     .dst_clk_free (clk_adc),
     .dst_clk      (clk_adc),
     .dst_rst_n    (rst_adc_n),
@@ -147,6 +151,7 @@ module guapore_qec (
     .src_por_n    (rst_ring_n),
     .src_value    (ramp_config_ring),
     .src_busy     (),
+    .src_pending  (config_pending[2]),
     .dst_clk_free (clk_ramp),
     .dst_clk      (clk_ramp),
     .dst_rst_n    (rst_ramp_n),
@@ -174,6 +179,7 @@ module guapore_qec (
     .src_por_n    (rst_dsp_aon_n),
     .src_value    (commit_dsp),
     .src_busy     (),
+    .src_pending  (),
     .dst_clk_free (clk_ramp),
     .dst_clk      (clk_ramp),
     .dst_rst_n    (rst_ramp_n),
@@ -189,6 +195,7 @@ module guapore_qec (
     .src_por_n    (rst_ramp_por_n),
     .src_value    (event_ramp),
     .src_busy     (),
+    .src_pending  (),
     .dst_clk_free (clk_dsp),
     .dst_clk      (clk_dsp_gated),
     .dst_rst_n    (rst_dsp_region_n[2]),
@@ -225,6 +232,7 @@ module guapore_qec (
       .src_por_n    (rst_ring_n),
       .src_value    (fetch_request_ring[domain]),
       .src_busy     (),
+      .src_pending  (),
       .dst_clk_free (domain_clk_free[domain]),
       .dst_clk      (domain_clk[domain]),
       .dst_rst_n    (domain_rst_n[domain]),
@@ -254,6 +262,7 @@ module guapore_qec (
       .src_por_n    (domain_por_n[domain]),
       .src_value    (fetch_response_domain[domain]),
       .src_busy     (),
+      .src_pending  (),
       .dst_clk_free (clk_ring),
       .dst_clk      (clk_ring),
       .dst_rst_n    (rst_ring_n),
diff --git a/rtl/qec_pkg.sv b/rtl/qec_pkg.sv
index 50b4db0..f1e1b6e 100644
--- a/rtl/qec_pkg.sv
+++ b/rtl/qec_pkg.sv
@@ -50,7 +50,7 @@ package qec_pkg;
 
   // ring
   localparam logic [7:0] RING_NODE_ID = 8'h51;
-  localparam logic [31:0] RING_ID_VALUE = 32'h51EC_0100;
+  localparam logic [31:0] RING_ID_VALUE = 32'h51EC_0103;
 
   // trim
   localparam logic [9:0] TRIM_NEUTRAL = 10'd512;
diff --git a/rtl/qec_registers.sv b/rtl/qec_registers.sv
index 0c5e813..03ace70 100644
--- a/rtl/qec_registers.sv
+++ b/rtl/qec_registers.sv
@@ -22,6 +22,7 @@ module qec_registers
   output logic [2:0]         stop_request,
   input  logic [2:0]         stop_ack,
   input  logic [2:0]         domain_ready,
+  input  logic [2:0]         config_pending,
   output logic               fetch_open_request,
   output logic               fetch_refused_request,
   output logic [1:0]         fetch_domain,
@@ -95,6 +96,7 @@ module qec_registers
     status_value[9] = fetch_ready;
     status_value[10] = fetch_error;
     status_value[14:12] = fetch_outstanding;
+    status_value[18:16] = config_pending;
   end
 
   // read the register under the payload
diff --git a/rtl/qec_ring.sv b/rtl/qec_ring.sv
index 73e4979..9cbb7cf 100644
--- a/rtl/qec_ring.sv
+++ b/rtl/qec_ring.sv
@@ -16,6 +16,7 @@ module qec_ring
   output logic [2:0]              stop_request,
   input  logic [2:0]              stop_ack,
   input  logic [2:0]              domain_ready,
+  input  logic [2:0]              config_pending,
   output fetch_request_t [2:0]    fetch_request,
   input  fetch_response_t [2:0]   fetch_response,
   input  logic [2:0]              fetch_response_update
@@ -98,6 +99,7 @@ module qec_ring
     .stop_request          (stop_request),
     .stop_ack              (stop_ack_sync),
     .domain_ready          (domain_ready_sync),
+    .config_pending        (config_pending),
     .fetch_open_request    (fetch_open_request),
     .fetch_refused_request (fetch_refused_request),
     .fetch_domain          (fetch_domain),
diff --git a/rtl/qec_xfer.sv b/rtl/qec_xfer.sv
index d7997bf..95617f2 100644
--- a/rtl/qec_xfer.sv
+++ b/rtl/qec_xfer.sv
@@ -9,6 +9,7 @@ module qec_xfer #(
   input  logic             src_por_n,
   input  logic [WIDTH-1:0] src_value,
   output logic             src_busy,
+  output logic             src_pending,
   input  logic             dst_clk_free,
   input  logic             dst_clk,
   input  logic             dst_rst_n,
@@ -78,6 +79,9 @@ module qec_xfer #(
 
   assign src_busy = ~closed | dirty | resend_q;
 
+  // newest value not yet loaded into the held word
+  assign src_pending = dirty | resend_q;
+
   // synchronize the request level
   qec_sync u_request_sync (
     .clk   (dst_clk_free),
