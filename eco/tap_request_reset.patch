diff --git a/rtl/ctl/atc_tap.sv b/rtl/ctl/atc_tap.sv
index adb167f..75371fd 100644
--- a/rtl/ctl/atc_tap.sv
+++ b/rtl/ctl/atc_tap.sv
@@ -47,6 +47,7 @@ module atc_tap
   logic                     start;
   logic                     tdo_q;
   logic                     bist_outstanding;
+  logic                     requester_request;
   logic                     status_busy;
   logic                     status_done;
   logic [BIST_FLAGS:0]      status_result;
@@ -169,13 +170,18 @@ module atc_tap
     .ack_async(bist_ack),
     .busy_async(bist_busy),
     .result_async(bist_result),
-    .request(bist_request),
+    .request(requester_request),
     .outstanding(bist_outstanding),
     .busy(status_busy),
     .done(status_done),
     .result(status_result)
   );
 
+  // Hold the BIST request low while the test reset pin is low. The requester is reset only after
+  // four TCK edges with the pin low, and until then a core already out of reset could take its
+  // undefined level as a start.
+  assign bist_request = requester_request & trst_n;
+
   assign tdo = tdo_q;
 
 endmodule
