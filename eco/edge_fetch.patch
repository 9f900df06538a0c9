--- a/rtl/uf_engine.sv
+++ b/rtl/uf_engine.sv
@@ -600,6 +600,12 @@ module uf_engine #(
   end
 
   // EDGE STORE ACCESS
+  // A fetch that is still under way when the window commits is dropped, so
+  // the store stays off while the engine commits and waits for its next window.
+  logic edge_live;
+
+  assign edge_live = (state != IDLE) && (state != COMMIT);
+
   always_comb begin
     edge_enable = 1'b0;
     edge_write = 1'b0;
@@ -622,6 +628,9 @@ module uf_engine #(
     end else if (fetch_issue) begin
       edge_enable = word_needed[fetch_index];
     end
+    if (!edge_live) begin
+      edge_enable = 1'b0;
+    end
   end
 
   // CLOCK GATES
