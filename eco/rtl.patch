--- a/rtl/mcr_bank_arbiter.v
+++ b/rtl/mcr_bank_arbiter.v
@@ -1,9 +1,10 @@
 // Arbiter of one flit bank. A write held from the cycle before goes first, then
-// the branches' reads (the round-robin winner and every other read of the same
-// row), and a new write only when no read wants the bank. A new write that loses
-// is replayed from the held write bus in the next cycle, so the arbiter keeps
-// only a flag for it, and a read that loses comes back two cycles later with the
-// round-robin order starting at its branch.
+// the branches' reads (the chosen read and every other read of the same row),
+// and a new write only when no read wants the bank. A new write that loses is
+// replayed from the held write bus in the next cycle, so the arbiter keeps
+// only a flag for it. A branch sends a read that lost again two cycles later,
+// and reads that lost together come back as a group that goes ahead of all
+// other reads until each of its members has been granted.
 module mcr_bank_arbiter (
   input          clk,
   input          reset,
@@ -32,9 +33,13 @@
   reg        held;
   reg  [7:0] grant;
   reg  [7:0] asked;
+  reg  [7:0] lost;
+  reg  [7:0] due;
 
   wire       reading;
-  wire [7:0] lost;
+  wire [7:0] returning;
+  wire [7:0] candidates;
+  wire [7:0] refused;
   wire [7:0] winner;
   wire [7:0] winner_row;
   wire [7:0] same_row;
@@ -44,10 +49,6 @@
   // Reads
   assign reading = (|read_request) & ~held;
 
-  // Start the order at a branch whose read lost two cycles ago, when that read
-  // comes back. The branch has already sent the read behind it, which will be
-  // dropped but can still win this bank and move the order past the branch, and
-  // branches caught that way can lose to each other for ever.
   always @(posedge clk) begin
     if (reset)
       asked <= 8'b0;
@@ -55,7 +56,9 @@
       asked <= read_request;
   end
 
-  assign lost = asked & ~grant;
+  // Reads that lost two cycles ago are back, and go ahead of the others
+  assign returning = read_request & due;
+  assign candidates = (|returning) ? returning : read_request;
 
   mcr_round_robin #(
     .WIDTH (8)
@@ -63,11 +66,27 @@
     .clk     (clk),
     .reset   (reset),
     .advance (~held),
-    .request (read_request),
-    .favour  (lost),
+    .request (candidates),
+    .favour  (8'b0),
     .grant   (winner)
   );
 
+  // Reads that lose together are served before any read that loses later. A
+  // read that loses while some of an earlier group are still to be granted
+  // joins no group and comes back as a new read, so a group only shrinks and
+  // no read that lost can be passed for ever.
+  assign refused = read_request & ~({8{reading}} & same_row);
+
+  always @(posedge clk) begin
+    if (reset) begin
+      lost <= 8'b0;
+      due <= 8'b0;
+    end else begin
+      lost <= (|(refused & due)) ? (refused & due) : refused;
+      due <= lost;
+    end
+  end
+
   assign winner_row = ({8{winner[0]}} & read_row[7:0])
                     | ({8{winner[1]}} & read_row[15:8])
                     | ({8{winner[2]}} & read_row[23:16])
