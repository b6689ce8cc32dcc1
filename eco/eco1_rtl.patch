--- a/rtl/top/ufr_reduce.sv
+++ b/rtl/top/ufr_reduce.sv
@@ -234,10 +234,25 @@
   end
 
   // RESULT PORT
+  // Words leave in bit-reversed point order (0, 4, 2, 6, 1, 5, 3, 7), so
+  // read_index steps through the entries by a bit-reversed increment and
+  // read_count is the number of words already sent. Entries are written in
+  // index order, so the entry to send holds this round's value only once
+  // the writes so far (held plus read_count) exceed its index.
+  logic [2:0] read_count;
+  logic [2:0] next_count;
+  logic [3:0] written;
+  logic       entry_written;
+
+  assign read_count    = {read_index[0], read_index[1], read_index[2]};
+  assign next_count    = read_count + 3'd1;
+  assign written       = held + 4'(read_count);
+  assign entry_written = written > 4'(read_index);
+
   // res_ready drives the load of the output register directly, which
   // valid/ready needs at full rate.
   assign load = ~res_valid | res_ready;
-  assign take = load & (held != 4'd0);
+  assign take = load & (held != 4'd0) & entry_written;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -254,7 +269,7 @@
       held <= held + 4'(second_valid) - 4'(take);
 
       if (take) begin
-        read_index <= read_index + 3'd1;
+        read_index <= {next_count[0], next_count[1], next_count[2]};
         res_valid  <= 1'b1;
         res_last   <= read_index == 3'd7;
       end else if (res_ready) begin
