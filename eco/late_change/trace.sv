// Trace of the count unit and the write input register of every bank, for
// the run records of the late change. It is bound into ipw_bank and built
// beside the bench only by eco-trace. Lines carry the bench's tick, taken
// after the bench's own work in that cycle.
module ipw_late_trace
  import ipw_pkg::*;
(
  input logic [BANK_W-1:0] bank_id,
  input logic [1:0] rel_push,
  input logic [2*BODY_PTR_W-1:0] rel_chain,
  input logic rel_merge,
  input logic last_write,
  input logic body_write,
  input logic [BANK_W-1:0] write_bank,
  input logic [BODY_INDEX_W-1:0] write_index,
  input link_word_t write_word,
  input logic op_valid,
  input logic op_reading,
  input logic [BODY_INDEX_W-1:0] op_index,
  input logic busy,
  input logic used,
  input logic count_read_grant,
  input logic rel_drop,
  input logic fold,
  input link_word_t read_word,
  input logic count_write_grant,
  input link_word_t write_back_word,
  input logic count_free,
  input logic start_taken,
  input logic walk_read_grant,
  input logic [BODY_INDEX_W-1:0] walk_index
);

  string where;

  always @(ipw_tb.cycle_done) begin
    where = $sformatf("TRACE tick %0d bank %0d:", ipw_tb.tick, bank_id);

    // write input register
    if (last_write && write_word.chain[BODY_PTR_W-1 -: BANK_W] == bank_id) begin
      $display("%s last body cell of chain 0x%03h in the write input register, bank %0d index 0x%02h, first %0b count %0d",
               where, write_word.chain, write_bank, write_index, write_word.first, write_word.count);
    end else if (body_write) begin
      $display("%s body write index 0x%02h, chain 0x%03h first %0b last %0b count %0d", where, write_index,
               write_word.chain, write_word.first, write_word.last, write_word.count);
    end

    // count unit
    for (int lane = 0; lane < 2; lane++) begin
      if (rel_push[lane]) begin
        $display("%s release of chain 0x%03h into lane queue %0d%s", where, rel_chain[lane*BODY_PTR_W +: BODY_PTR_W],
                 lane, (rel_merge && lane == 0) ? string'(", merged") : string'(""));
      end
    end
    if (op_valid && !op_reading) begin
      $display("%s operation on index 0x%02h: %s%s", where, op_index,
               fold ? string'("folded into the held write-back") : (busy ? string'("waits") :
               (count_read_grant ? string'("count read") : (!used ? string'("first cell not marked used") :
               string'("read not granted")))),
               (!used && last_write && write_word.chain == {bank_id, op_index}) ? string'(", its write in the input register") :
               string'(""));
    end
    if (op_reading) begin
      $display("%s read returns count %0d, first %0b last %0b chain 0x%03h", where, read_word.count, read_word.first,
               read_word.last, read_word.chain);
    end
    if (count_write_grant) begin
      $display("%s write-back of count %0d", where, write_back_word.count);
    end
    if (count_free) begin
      $display("%s count at zero, first cell freed", where);
    end
    if (start_taken) begin
      $display("%s walk started", where);
    end
    if (walk_read_grant) begin
      $display("%s walk reads index 0x%02h", where, walk_index);
    end
    if (rel_drop) begin
      $display("%s release dropped", where);
    end
  end

endmodule

bind ipw_bank ipw_late_trace u_late_trace (
  .bank_id(bank_id_q),
  .rel_push(u_count.push),
  .rel_chain(rel_chain_q),
  .rel_merge(rel_merge_q),
  .last_write(wr_valid_q & !wr_header_q & wr_last_q),
  .body_write(body_write),
  .write_bank(wr_bank_q),
  .write_index(wr_index_q),
  .write_word(link_write_word),
  .op_valid(u_count.op_valid),
  .op_reading(u_count.op_reading),
  .op_index(u_count.op_index),
  .busy(u_count.busy),
  .used(body_used[u_count.op_index]),
  .count_read_grant(count_read_grant),
  .rel_drop(rel_drop),
  .fold(u_count.fold),
  .read_word(link_read_word),
  .count_write_grant(count_write_grant),
  .write_back_word(count_word),
  .count_free(count_free),
  .start_taken(start_taken),
  .walk_read_grant(walk_read_grant),
  .walk_index(walk_index)
);
