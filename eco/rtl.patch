--- a/rtl/mcr_bank_arbiter.v
+++ b/rtl/mcr_bank_arbiter.v
@@ -2,8 +2,9 @@
 // the branches' reads (the round-robin winner and every other read of the same
 // row), and a new write only when no read wants the bank. A new write that loses
 // is replayed from the held write bus in the next cycle, so the arbiter keeps
-// only a flag for it, and a read that loses comes back two cycles later with the
-// round-robin order starting at its branch.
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
+  reg  [7:0] due;
+  reg  [7:0] due_before;
 
   wire       reading;
   wire [7:0] lost;
+  wire [7:0] kept;
+  wire [7:0] candidates;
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
@@ -55,7 +56,30 @@
       asked <= read_request;
   end
 
+  // Reads that lose together are served before any read that loses later. A
+  // read that loses while some of an earlier group are still to be granted
+  // joins no group and comes back as a new read, so a group only shrinks and
+  // no read that lost can be passed for ever. The group is formed from the
+  // registered grants a cycle after the loss, which keeps it off the path
+  // through the round-robin and the row compare.
   assign lost = asked & ~grant;
+  assign kept = lost & due_before;
+
+  always @(posedge clk) begin
+    if (reset) begin
+      due <= 8'b0;
+      due_before <= 8'b0;
+    end else begin
+      due <= (|kept) ? kept : lost;
+      due_before <= due;
+    end
+  end
+
+  // A group that is due is back in full, since every branch sends a lost read
+  // again two cycles later, so its flag alone selects it. Were a member missing,
+  // the order would pick no read, the bank would read row 0, and only reads of
+  // that row would be granted.
+  assign candidates = (|due) ? (read_request & due) : read_request;
 
   mcr_round_robin #(
     .WIDTH (8)
@@ -63,8 +87,8 @@
     .clk     (clk),
     .reset   (reset),
     .advance (~held),
-    .request (read_request),
-    .favour  (lost),
+    .request (candidates),
+    .favour  (8'b0),
     .grant   (winner)
   );
 
