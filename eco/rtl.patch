--- a/rtl/bank_arbiter.v
+++ b/rtl/bank_arbiter.v
@@ -1,12 +1,60 @@
-// Fixed-priority bank arbiter: the lowest-numbered requesting lane wins
+// Round-robin bank arbiter. A 2-bit pointer names the lane where priority starts, and the
+// lowest-numbered waiting lane at or after it wins, else the lowest-numbered waiting lane.
+// After a grant to lane g the pointer moves to lane g + 1 (mod NUM_LANES); in a clock
+// without a request it holds. Reset clears it, so the first grant is that of fixed priority.
 module bank_arbiter #(
     parameter NUM_LANES = 4
 ) (
+    input  wire                 clk,
+    input  wire                 rst_n,
     input  wire [NUM_LANES-1:0] request,
     output wire [NUM_LANES-1:0] grant
 );
 
-    // Lowest set bit
-    assign grant = request & (~request + 1'b1);
+    reg  [1:0]             pointer;
+    wire [NUM_LANES-1:0]   at_or_after;
+    wire [NUM_LANES-1:0]   upper_request;
+    wire [NUM_LANES-1:0]   upper_grant;
+    wire [NUM_LANES-1:0]   wrapped_grant;
+    wire [2*NUM_LANES-1:0] successor;
+    wire [2*NUM_LANES-1:0] merged_successor;
+    wire [1:0]             next_pointer;
+
+    genvar lane;
+
+    // Pointer mask and successors
+    generate
+        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : gen_lane
+            localparam integer NEXT_LANE = (lane + 1) % NUM_LANES;
+            localparam [1:0] INDEX = lane;
+            localparam [1:0] SUCCESSOR = NEXT_LANE[1:0];
+
+            assign successor[2*lane +: 2] = {2{grant[lane]}} & SUCCESSOR;
+
+            if (lane == 0) begin : gen_first
+                assign at_or_after[0] = pointer == INDEX;
+                assign merged_successor[1:0] = successor[1:0];
+            end else begin : gen_next
+                assign at_or_after[lane] = at_or_after[lane-1] | (pointer == INDEX);
+                assign merged_successor[2*lane +: 2] = merged_successor[2*(lane-1) +: 2] | successor[2*lane +: 2];
+            end
+        end
+    endgenerate
+
+    // Lowest waiting lane from the pointer on
+    assign upper_request = request & at_or_after;
+    assign upper_grant = upper_request & (~upper_request + 1'b1);
+    assign wrapped_grant = request & (~request + 1'b1);
+    assign grant = |upper_request ? upper_grant : wrapped_grant;
+
+    // Pointer
+    assign next_pointer = merged_successor[2*(NUM_LANES-1) +: 2];
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            pointer <= 2'd0;
+        else if (|request)
+            pointer <= next_pointer;
+    end
 
 endmodule
--- a/rtl/dump_crossbar.v
+++ b/rtl/dump_crossbar.v
@@ -5,7 +5,8 @@
     parameter NUM_LANES = 4
 ) (
     input  wire                       clk,
-    // rst_n also gates the grant checks, which would see unknown requests in reset
+    // rst_n also clears the arbiter pointers and gates the grant checks, which would see
+    // unknown requests in reset
     /* verilator lint_off SYNCASYNCNET */
     input  wire                       rst_n,
     /* verilator lint_on SYNCASYNCNET */
@@ -25,7 +26,6 @@
         for (bank = 0; bank < 4; bank = bank + 1) begin : gen_bank
             wire [NUM_LANES-1:0] request;
             wire [NUM_LANES-1:0] grant;
-            wire [NUM_LANES-1:0] lower_request;
             wire [38*NUM_LANES-1:0] masked_entry;
             wire [38*NUM_LANES-1:0] merged_entry;
 
@@ -37,6 +37,8 @@
             bank_arbiter #(
                 .NUM_LANES (NUM_LANES)
             ) u_arbiter (
+                .clk     (clk),
+                .rst_n   (rst_n),
                 .request (request),
                 .grant   (grant)
             );
@@ -54,19 +56,12 @@
             assign bank_valid[bank] = |request;
             assign bank_entry[38*bank +: 38] = merged_entry[38*(NUM_LANES-1) +: 38];
 
-            // Grant checks. A head with no lower-numbered lane waiting on its bank
-            // must win at once, which keeps an uncontended dump within six clocks.
-            for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : gen_lower
-                if (lane == 0) begin : gen_first
-                    assign lower_request[0] = 1'b0;
-                end else begin : gen_next
-                    assign lower_request[lane] = lower_request[lane-1] | request[lane-1];
-                end
-            end
-
+            // Grant checks. Some waiting head must win in every clock, so a head with no
+            // other lane waiting on its bank wins at once, which keeps an uncontended dump
+            // within six clocks.
             always @(posedge clk) begin
                 if (rst_n) begin
-                    assert ((request & ~lower_request & ~grant) == {NUM_LANES{1'b0}});
+                    assert (request == {NUM_LANES{1'b0}} || grant != {NUM_LANES{1'b0}});
                     assert ((grant & ~request) == {NUM_LANES{1'b0}});
                     assert ((grant & (grant - 1'b1)) == {NUM_LANES{1'b0}});
                 end
