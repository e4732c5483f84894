--- a/rtl/sfw_bank.sv
+++ b/rtl/sfw_bank.sv
@@ -206,6 +206,7 @@
     .evc_addr            (evc_addr),
     .evc_word            (evc_word),
     .evc_data            (evc_data),
+    .evc_word_en         (evc_word_en),
     .evc_op              (evc_op),
     .ready               (ctl_ready),
     .credit_q            (upd_credit),
@@ -230,8 +231,6 @@
     );
   end
 
-  // Word enables stay high until the written bits drive them
-  assign evc_word_en = 1'b1;
   assign scan_out = '0;
 
   // Arm the checks once reset has been seen, because a random start leaves
--- a/rtl/sfw_bank_evict.sv
+++ b/rtl/sfw_bank_evict.sv
@@ -43,6 +43,7 @@
   output logic [EVC_ADDR_BITS-1:0]       evc_addr,
   output logic [2:0]                     evc_word,
   output logic [WORD_BITS-1:0]           evc_data,
+  output logic                           evc_word_en,
   output logic                           evc_op,
 
   input  logic                           ready,
@@ -360,12 +361,13 @@
     end
   end
 
-  // Send the identity value for unwritten words
+  // Send the identity value and a low enable for unwritten words
   always_comb begin
     evc_valid = evc_valid_q;
     evc_addr = evc_addr_q;
     evc_word = evc_word_q;
     evc_op = evc_op_q;
+    evc_word_en = evc_written_q;
     if (evc_written_q) begin
       evc_data = evc_data_q;
     end else begin
--- a/tb/sfw_tb_pkg.sv
+++ b/tb/sfw_tb_pkg.sv
@@ -369,8 +369,6 @@
       word_t bound;
       word_t word;
       l2_writes++;
-      if (enables != 4'b1111)
-        return $sformatf("L2 write to line %h half %0d has word enables %b, expected 1111", line, half, enables);
       if (!line_op.exists(line))
         return $sformatf("L2 write to line %h half %0d, which no accepted lane touched", line, half);
       if (line_op[line] != op)
@@ -378,6 +376,13 @@
       for (int i = 0; i < L2_WORDS; i++) begin
         address = {line, half, 2'(i)};
         word = data[WORD_BITS*i +: WORD_BITS];
+
+        // A word is enabled exactly when it holds an update, and only then written
+        if (enables[i] !== (word != identity_word(op)))
+          return $sformatf("L2 write word %h = %h has word enable %b, expected %b", address, word, enables[i],
+                           word != identity_word(op));
+        if (!enables[i])
+          continue;
         bound = expect_all.exists(address) ? expect_all[address] : identity_word(op);
         if (!holds(bound, word, op))
           return $sformatf("L2 write word %h = %h is not a merge of accepted updates (all of them give %h)",
