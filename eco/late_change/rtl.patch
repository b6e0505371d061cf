diff --git a/rtl/bank/ipw_bank.sv b/rtl/bank/ipw_bank.sv
index b5a0be5..fd51b60 100644
--- a/rtl/bank/ipw_bank.sv
+++ b/rtl/bank/ipw_bank.sv
@@ -99,6 +99,7 @@ module ipw_bank
   logic [BODY_INDEX_W-1:0] body_write_index;
   logic [CELL_W-1:0] body_write_data;
   link_word_t link_write_word;
+  logic last_write;
   logic head_write;
   logic [HEAD_INDEX_W-1:0] head_write_index;
   logic [CELL_W-1:0] head_write_data;
@@ -214,6 +215,7 @@ module ipw_bank
     .body_write_index(body_write_index),
     .body_write_data(body_write_data),
     .link_write_word(link_write_word),
+    .last_write(last_write),
     .head_write(head_write),
     .head_write_index(head_write_index),
     .head_write_data(head_write_data)
@@ -252,6 +254,8 @@ module ipw_bank
     .rel_space(rel_space),
     .rel_drop(rel_drop),
     .used_map(body_used),
+    .last_write(last_write),
+    .last_write_chain(link_write_word.chain),
     .count_write(count_write),
     .count_read(count_read),
     .count_index(count_index),
diff --git a/rtl/bank/ipw_bank_count.sv b/rtl/bank/ipw_bank_count.sv
index 45627e9..757b538 100644
--- a/rtl/bank/ipw_bank_count.sv
+++ b/rtl/bank/ipw_bank_count.sv
@@ -19,6 +19,8 @@ module ipw_bank_count
   output logic rel_drop,
 
   input  logic [BODY_CELLS-1:0] used_map,
+  input  logic last_write,
+  input  logic [BODY_PTR_W-1:0] last_write_chain,
 
   output logic count_write,
   output logic count_read,
@@ -59,6 +61,7 @@ module ipw_bank_count
   logic [BODY_INDEX_W-1:0] op_index;
   logic busy;
   logic check;
+  logic last_write_hit;
   logic check_drop;
   logic op_done;
 
@@ -121,7 +124,14 @@ module ipw_bank_count
   // release of the same chain must then find the cell free and be dropped.
   assign busy = write_pending | count_free | start_pending | drop_again;
   assign check = op_valid & !op_reading & !busy;
-  assign check_drop = check & !used_map[op_index];
+
+  // With B = 1 a release can reach the chain while its one cell, the last,
+  // is still in the write input register, before the used map shows it. The
+  // check then neither reads nor drops and is taken again after the write,
+  // so the read finds the count that the write set. The compare stays off
+  // the count read, which feeds the link and walk grants.
+  assign last_write_hit = last_write & (last_write_chain == {bank_id, op_index});
+  assign check_drop = check & !used_map[op_index] & !last_write_hit;
   assign count_read = check & used_map[op_index];
   assign op_done = op_reading | check_drop | fold;
 
diff --git a/rtl/bank/ipw_bank_write.sv b/rtl/bank/ipw_bank_write.sv
index d7280ac..fb6f60b 100644
--- a/rtl/bank/ipw_bank_write.sv
+++ b/rtl/bank/ipw_bank_write.sv
@@ -29,6 +29,7 @@ module ipw_bank_write
   output logic [BODY_INDEX_W-1:0] body_write_index,
   output logic [CELL_W-1:0] body_write_data,
   output link_word_t link_write_word,
+  output logic last_write,
   output logic head_write,
   output logic [HEAD_INDEX_W-1:0] head_write_index,
   output logic [CELL_W-1:0] head_write_data
@@ -46,6 +47,9 @@ module ipw_bank_write
   assign body_write_index = wr_index;
   assign body_write_data = wr_data;
 
+  // a chain's last cell on the body bus, for any bank
+  assign last_write = wr_valid & !wr_header & wr_last;
+
   always_comb begin
     link_write_word = '0;
     link_write_word.next = wr_next;
