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
index 45627e9..29058cb 100644
--- a/rtl/bank/ipw_bank_count.sv
+++ b/rtl/bank/ipw_bank_count.sv
@@ -19,6 +19,8 @@ module ipw_bank_count
   output logic rel_drop,
 
   input  logic [BODY_CELLS-1:0] used_map,
+  input  logic last_write,
+  input  logic [BODY_PTR_W-1:0] last_write_chain,
 
   output logic count_write,
   output logic count_read,
@@ -58,6 +60,7 @@ module ipw_bank_count
   logic op_double;
   logic [BODY_INDEX_W-1:0] op_index;
   logic busy;
+  logic last_write_hit;
   logic check;
   logic check_drop;
   logic op_done;
@@ -119,7 +122,12 @@ module ipw_bank_count
 
   // A new operation also waits for the free of the previous one. A later
   // release of the same chain must then find the cell free and be dropped.
-  assign busy = write_pending | count_free | start_pending | drop_again;
+  // It also waits while the last cell of its chain is in the write input
+  // register. With B = 1 that cell is the chain's first, which the used map
+  // marks only once written, so the check is taken again after the write and
+  // reads the count that the write set.
+  assign last_write_hit = last_write & (last_write_chain == {bank_id, op_index});
+  assign busy = write_pending | count_free | start_pending | drop_again | last_write_hit;
   assign check = op_valid & !op_reading & !busy;
   assign check_drop = check & !used_map[op_index];
   assign count_read = check & used_map[op_index];
diff --git a/rtl/bank/ipw_bank_write.sv b/rtl/bank/ipw_bank_write.sv
index d7280ac..493582b 100644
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
 
+  // a chain's last cell on the body bus, in whichever bank
+  assign last_write = wr_valid & !wr_header & wr_last;
+
   always_comb begin
     link_write_word = '0;
     link_write_word.next = wr_next;
