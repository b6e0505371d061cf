// Top level of the ingress packet writer. It holds the ingress pipeline, the
// allocator, the rewrite table, the descriptor queue, release routing, the
// read return and the AXI4-Lite registers, around eight bank partitions.
// The banks are hardened blocks, so every path to and from them passes a
// register at the top.
module ipw_top
  import ipw_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [2*NUM_BANKS+3:0] scan_in,
  output logic [2*NUM_BANKS+3:0] scan_out,

  input  logic in_valid,
  output logic in_ready,
  input  logic [CELL_W-1:0] in_data,
  input  logic in_sop,
  input  logic in_eop,
  input  logic [BYTES_W-1:0] in_bytes,
  input  logic [DEST_W-1:0] in_dest,

  input  logic eg_req_valid,
  output logic eg_req_ready,
  input  logic [READ_PTR_W-1:0] eg_req_ptr,
  output logic eg_rsp_valid,
  output logic [CELL_W-1:0] eg_rsp_data,
  output logic [BODY_PTR_W-1:0] eg_rsp_next,
  output logic eg_rsp_last,

  output logic [1:0] qm_desc_valid,
  input  logic qm_desc_ready,
  output logic [2*DEST_NUM_W-1:0] qm_desc_dest,
  output logic [2*HEAD_PTR_W-1:0] qm_desc_head,
  output logic [2*BODY_PTR_W-1:0] qm_desc_chain,
  output logic [1:0] qm_desc_nobody,
  output logic [2*BYTES_W-1:0] qm_desc_bytes,
  input  logic [1:0] qm_rel_valid,
  output logic qm_rel_ready,
  input  logic [2*HEAD_PTR_W-1:0] qm_rel_head,
  input  logic [2*BODY_PTR_W-1:0] qm_rel_chain,
  input  logic [1:0] qm_rel_nobody,

  output logic s_axi_aclk,
  input  logic s_axi_aresetn,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp
);

  // clocks and resets
  logic clk_axi;
  logic clk_axi_high;
  logic core_rst_n;
  logic bank_rst_n;
  logic ready_enable;
  logic axi_hold;
  logic axi_port_enable;

  // ingress
  logic ingress_enable;
  logic cell_valid;
  logic cell_sop;
  logic cell_eop;
  logic [BYTES_W-1:0] cell_bytes;
  logic [DEST_W-1:0] cell_dest;
  logic [CELL_W-1:0] cell_data;
  logic cell_drop;
  logic cell_nobody;
  logic cell_multi;
  logic [8:0] cell_body_cells;
  logic cell_take;

  // offers
  logic [NUM_BANKS-1:0] body_offer;
  logic [NUM_BANKS-1:0][BODY_INDEX_W-1:0] body_index;
  logic [NUM_BANKS-1:0] body_pop;
  logic [NUM_BANKS-1:0] head_offer;
  logic [NUM_BANKS-1:0][HEAD_INDEX_W-1:0] head_index;
  logic [NUM_BANKS-1:0] head_pop;

  // schedule register
  logic sched_write_valid;
  logic sched_write_header;
  logic [BANK_W-1:0] sched_write_bank;
  logic [BODY_INDEX_W-1:0] sched_write_index;
  logic [BODY_INDEX_W-1:0] sched_write_next;
  logic sched_write_first;
  logic sched_write_last;
  logic [COUNT_W-1:0] sched_write_count;
  logic [CELL_W-1:0] sched_data;
  logic sched_done;
  logic sched_closed;
  logic [1:0] sched_lane_valid;
  logic [1:0][BANK_W-1:0] sched_lane_bank;
  logic [1:0][HEAD_INDEX_W-1:0] sched_lane_index;
  logic [1:0][DEST_W-1:0] sched_lane_select;
  logic sched_copies_ready;
  logic sched_copies_closed;
  logic [BYTES_W-1:0] sched_bytes;
  logic sched_nobody;
  logic [BODY_PTR_W-1:0] sched_chain;
  logic [NUM_BANKS-1:0] body_busy;
  logic [NUM_BANKS-1:0] head_busy;
  logic [1:0][DEST_W-1:0] rewrite_select;
  logic [1:0][FIELD_W-1:0] rewrite_entry;

  // descriptors
  logic desc_room;
  logic [1:0] desc_reserve;
  logic [1:0] desc_push;
  logic [1:0][DEST_NUM_W-1:0] desc_dest;
  logic [1:0][HEAD_PTR_W-1:0] desc_head;
  logic [BODY_PTR_W-1:0] desc_chain;
  logic desc_nobody;
  logic [BYTES_W-1:0] desc_bytes;
  logic desc_ready;
  logic desc_closed;
  logic packet_done;
  logic packet_closed;
  logic desc_empty;
  logic [1:0] closed_valid;
  logic [1:0][HEAD_PTR_W-1:0] closed_head;
  logic [1:0][BODY_PTR_W-1:0] closed_chain;
  logic [1:0] closed_nobody;
  logic closed_take;
  logic release_empty;

  // bank buses
  logic wr_valid;
  logic wr_header;
  logic [BANK_W-1:0] wr_bank;
  logic [BODY_INDEX_W-1:0] wr_index;
  logic [CELL_W-1:0] wr_data;
  logic [BODY_INDEX_W-1:0] wr_next;
  logic wr_first;
  logic wr_last;
  logic [COUNT_W-1:0] wr_count;
  logic [BODY_PTR_W-1:0] wr_chain;
  logic [1:0] hw_valid;
  logic [2*BANK_W-1:0] hw_bank;
  logic [2*HEAD_INDEX_W-1:0] hw_index;
  logic [2*FIELD_W-1:0] hw_field;
  logic rd_valid;
  logic rd_head;
  logic [BANK_W-1:0] rd_bank;
  logic [BODY_INDEX_W-1:0] rd_index;
  logic [1:0] rel_valid;
  logic [2*HEAD_PTR_W-1:0] rel_head;
  logic [2*BODY_PTR_W-1:0] rel_chain;
  logic [1:0] rel_nobody;
  logic rel_merge;

  // bank outputs and the walk ring
  logic [NUM_BANKS-1:0][CELL_W-1:0] rs_data;
  logic [NUM_BANKS-1:0][BODY_INDEX_W-1:0] rs_next;
  logic [NUM_BANKS-1:0] rs_last;
  logic [NUM_BANKS-1:0] rel_space;
  logic [NUM_BANKS-1:0] rel_drop;
  logic [NUM_BANKS-1:0] walk_in_valid;
  logic [NUM_BANKS-1:0][BODY_INDEX_W-1:0] walk_in_index;
  logic [NUM_BANKS-1:0] walk_in_free;
  logic [NUM_BANKS-1:0] walk_out_valid;
  logic [NUM_BANKS-1:0][BODY_INDEX_W-1:0] walk_out_index;
  logic [NUM_BANKS-1:0] walk_out_free;
  logic [NUM_BANKS-1:0] fr_body_valid;
  logic [NUM_BANKS-1:0][BODY_INDEX_W-1:0] fr_body_index;
  logic [NUM_BANKS-1:0] fr_head_valid;
  logic [NUM_BANKS-1:0][HEAD_INDEX_W-1:0] fr_head_index;
  logic [NUM_BANKS-1:0][BODY_INDEX_W:0] fr_body_count;
  logic [NUM_BANKS-1:0][HEAD_INDEX_W:0] fr_head_count;

  // egress
  logic response_due;
  logic [BANK_W-1:0] response_next_bank;
  logic bad_pointer;

  // registers
  logic drop_empty;
  logic drop_orphan;
  logic drop_trunc;
  logic packet_open;
  logic write_toggle;
  logic [9:0] write_word;
  logic [31:0] write_data;
  logic write_ok;
  logic [9:0] read_word;
  logic read_pending;
  logic [31:0] read_data;
  logic read_error;
  logic table_write;
  logic [DEST_NUM_W-1:0] table_write_dest;
  logic [FIELD_W-1:0] table_write_entry;
  logic [DEST_W-1:0] table_read_select;
  logic [FIELD_W-1:0] table_read_entry;

  // The top's own chains are stitched in the layout.
  assign scan_out[2*NUM_BANKS +: 4] = '0;

  // clocks and resets
  ipw_clock_divider u_clock_divider (
    .clk(clk),
    .rst_n(rst_n),
    .clk_axi_high(clk_axi_high),
    .clk_axi(clk_axi)
  );

  assign s_axi_aclk = clk_axi;

  ipw_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .clk_axi_high(clk_axi_high),
    .core_rst_n(core_rst_n),
    .bank_rst_n(bank_rst_n),
    .ready_enable(ready_enable),
    .axi_hold(axi_hold),
    .axi_port_enable(axi_port_enable)
  );

  // ingress port
  ipw_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .ready_clear_n(rst_n),
    .enable(ready_enable && ingress_enable),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_sop(in_sop),
    .in_eop(in_eop),
    .in_bytes(in_bytes),
    .in_dest(in_dest),
    .cell_valid(cell_valid),
    .cell_sop(cell_sop),
    .cell_eop(cell_eop),
    .cell_bytes(cell_bytes),
    .cell_dest(cell_dest),
    .cell_data(cell_data),
    .cell_drop(cell_drop),
    .cell_nobody(cell_nobody),
    .cell_multi(cell_multi),
    .cell_body_cells(cell_body_cells),
    .cell_take(cell_take)
  );

  // offer queues
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_offer
    ipw_offer_queue #(
      .WIDTH(BODY_INDEX_W)
    ) u_body_offer (
      .clk(clk),
      .rst_n(core_rst_n),
      .capture(ready_enable),
      .fr_valid(fr_body_valid[b]),
      .fr_index(fr_body_index[b]),
      .pop(body_pop[b]),
      .offer(body_offer[b]),
      .index(body_index[b])
    );

    ipw_offer_queue #(
      .WIDTH(HEAD_INDEX_W)
    ) u_head_offer (
      .clk(clk),
      .rst_n(core_rst_n),
      .capture(ready_enable),
      .fr_valid(fr_head_valid[b]),
      .fr_index(fr_head_index[b]),
      .pop(head_pop[b]),
      .offer(head_offer[b]),
      .index(head_index[b])
    );
  end

  // write schedule
  ipw_schedule u_schedule (
    .clk(clk),
    .rst_n(core_rst_n),
    .cell_valid(cell_valid),
    .cell_sop(cell_sop),
    .cell_eop(cell_eop),
    .cell_bytes(cell_bytes),
    .cell_dest(cell_dest),
    .cell_data(cell_data),
    .cell_drop(cell_drop),
    .cell_nobody(cell_nobody),
    .cell_multi(cell_multi),
    .cell_body_cells(cell_body_cells),
    .cell_take(cell_take),
    .body_offer(body_offer),
    .body_index(body_index),
    .body_pop(body_pop),
    .head_offer(head_offer),
    .head_index(head_index),
    .head_pop(head_pop),
    .desc_room(desc_room),
    .desc_reserve(desc_reserve),
    .sched_write_valid(sched_write_valid),
    .sched_write_header(sched_write_header),
    .sched_write_bank(sched_write_bank),
    .sched_write_index(sched_write_index),
    .sched_write_next(sched_write_next),
    .sched_write_first(sched_write_first),
    .sched_write_last(sched_write_last),
    .sched_write_count(sched_write_count),
    .sched_data(sched_data),
    .sched_done(sched_done),
    .sched_closed(sched_closed),
    .sched_lane_valid(sched_lane_valid),
    .sched_lane_bank(sched_lane_bank),
    .sched_lane_index(sched_lane_index),
    .sched_lane_select(sched_lane_select),
    .sched_copies_ready(sched_copies_ready),
    .sched_copies_closed(sched_copies_closed),
    .sched_bytes(sched_bytes),
    .sched_nobody(sched_nobody),
    .sched_chain(sched_chain),
    .drop_empty(drop_empty),
    .drop_orphan(drop_orphan),
    .drop_trunc(drop_trunc),
    .packet_open(packet_open)
  );

  ipw_write_launch u_write_launch (
    .clk(clk),
    .rst_n(core_rst_n),
    .sched_write_valid(sched_write_valid),
    .sched_write_header(sched_write_header),
    .sched_write_bank(sched_write_bank),
    .sched_write_index(sched_write_index),
    .sched_write_next(sched_write_next),
    .sched_write_first(sched_write_first),
    .sched_write_last(sched_write_last),
    .sched_write_count(sched_write_count),
    .sched_data(sched_data),
    .sched_done(sched_done),
    .sched_closed(sched_closed),
    .sched_lane_valid(sched_lane_valid),
    .sched_lane_bank(sched_lane_bank),
    .sched_lane_index(sched_lane_index),
    .sched_lane_select(sched_lane_select),
    .sched_copies_ready(sched_copies_ready),
    .sched_copies_closed(sched_copies_closed),
    .sched_bytes(sched_bytes),
    .sched_nobody(sched_nobody),
    .sched_chain(sched_chain),
    .rewrite_select(rewrite_select),
    .rewrite_entry(rewrite_entry),
    .body_busy(body_busy),
    .head_busy(head_busy),
    .wr_valid(wr_valid),
    .wr_header(wr_header),
    .wr_bank(wr_bank),
    .wr_index(wr_index),
    .wr_data(wr_data),
    .wr_next(wr_next),
    .wr_first(wr_first),
    .wr_last(wr_last),
    .wr_count(wr_count),
    .wr_chain(wr_chain),
    .hw_valid(hw_valid),
    .hw_bank(hw_bank),
    .hw_index(hw_index),
    .hw_field(hw_field),
    .desc_push(desc_push),
    .desc_dest(desc_dest),
    .desc_head(desc_head),
    .desc_chain(desc_chain),
    .desc_nobody(desc_nobody),
    .desc_bytes(desc_bytes),
    .desc_ready(desc_ready),
    .desc_closed(desc_closed),
    .packet_done(packet_done),
    .packet_closed(packet_closed)
  );

  ipw_rewrite_table u_rewrite_table (
    .clk(clk),
    .write(table_write),
    .write_dest(table_write_dest),
    .write_entry(table_write_entry),
    .lane_select(rewrite_select),
    .lane_entry(rewrite_entry),
    .read_select(table_read_select),
    .read_entry(table_read_entry)
  );

  // descriptors and releases
  ipw_desc_queue u_desc_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .valid_clear_n(rst_n),
    .reserve(desc_reserve),
    .room(desc_room),
    .push(desc_push),
    .push_dest(desc_dest),
    .push_head(desc_head),
    .push_chain(desc_chain),
    .push_nobody(desc_nobody),
    .push_bytes(desc_bytes),
    .push_ready(desc_ready),
    .push_closed(desc_closed),
    .packet_done(packet_done),
    .packet_closed(packet_closed),
    .qm_desc_valid(qm_desc_valid),
    .qm_desc_ready(qm_desc_ready),
    .qm_desc_dest(qm_desc_dest),
    .qm_desc_head(qm_desc_head),
    .qm_desc_chain(qm_desc_chain),
    .qm_desc_nobody(qm_desc_nobody),
    .qm_desc_bytes(qm_desc_bytes),
    .closed_valid(closed_valid),
    .closed_head(closed_head),
    .closed_chain(closed_chain),
    .closed_nobody(closed_nobody),
    .closed_take(closed_take),
    .empty(desc_empty)
  );

  ipw_release_router u_release_router (
    .clk(clk),
    .rst_n(core_rst_n),
    .ready_clear_n(rst_n),
    .ready_enable(ready_enable),
    .qm_rel_valid(qm_rel_valid),
    .qm_rel_ready(qm_rel_ready),
    .qm_rel_head(qm_rel_head),
    .qm_rel_chain(qm_rel_chain),
    .qm_rel_nobody(qm_rel_nobody),
    .closed_valid(closed_valid),
    .closed_head(closed_head),
    .closed_chain(closed_chain),
    .closed_nobody(closed_nobody),
    .closed_take(closed_take),
    .rel_space(rel_space),
    .rel_valid(rel_valid),
    .rel_head(rel_head),
    .rel_chain(rel_chain),
    .rel_nobody(rel_nobody),
    .rel_merge(rel_merge),
    .empty(release_empty)
  );

  ipw_walk_ring u_walk_ring (
    .clk(clk),
    .rst_n(core_rst_n),
    .capture(ready_enable),
    .walk_out_valid(walk_out_valid),
    .walk_out_index(walk_out_index),
    .walk_in_free(walk_in_free),
    .walk_in_valid(walk_in_valid),
    .walk_in_index(walk_in_index),
    .walk_out_free(walk_out_free)
  );

  // egress reads
  ipw_read_issue u_read_issue (
    .clk(clk),
    .rst_n(core_rst_n),
    .ready_clear_n(rst_n),
    .ready_enable(ready_enable),
    .eg_req_valid(eg_req_valid),
    .eg_req_ready(eg_req_ready),
    .eg_req_ptr(eg_req_ptr),
    .body_busy(body_busy),
    .head_busy(head_busy),
    .rd_valid(rd_valid),
    .rd_head(rd_head),
    .rd_bank(rd_bank),
    .rd_index(rd_index),
    .response_due(response_due),
    .response_next_bank(response_next_bank),
    .bad_pointer(bad_pointer)
  );

  ipw_read_return u_read_return (
    .clk(clk),
    .rst_n(core_rst_n),
    .valid_clear_n(rst_n),
    .rs_data(rs_data),
    .rs_next(rs_next),
    .rs_last(rs_last),
    .response_due(response_due),
    .response_next_bank(response_next_bank),
    .eg_rsp_valid(eg_rsp_valid),
    .eg_rsp_data(eg_rsp_data),
    .eg_rsp_next(eg_rsp_next),
    .eg_rsp_last(eg_rsp_last)
  );

  // AXI4-Lite and registers
  ipw_axi_lite u_axi_lite (
    .clk_axi(clk_axi),
    .axi_hold(axi_hold),
    .axi_port_enable(axi_port_enable),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .write_toggle(write_toggle),
    .write_word(write_word),
    .write_data(write_data),
    .write_ok(write_ok),
    .read_word(read_word),
    .read_pending(read_pending),
    .read_data(read_data),
    .read_error(read_error)
  );

  ipw_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .capture(ready_enable),
    .clk_axi_high(clk_axi_high),
    .write_toggle(write_toggle),
    .write_word(write_word),
    .write_data(write_data),
    .write_ok(write_ok),
    .read_word(read_word),
    .read_pending(read_pending),
    .read_data(read_data),
    .read_error(read_error),
    .ingress_enable(ingress_enable),
    .drop_empty(drop_empty),
    .drop_orphan(drop_orphan),
    .drop_trunc(drop_trunc),
    .bad_pointer(bad_pointer),
    .rel_drop(rel_drop),
    .core_ready(ready_enable),
    .packet_open(packet_open),
    .desc_empty(desc_empty),
    .release_empty(release_empty),
    .fr_body_count(fr_body_count),
    .fr_head_count(fr_head_count),
    .table_write(table_write),
    .table_write_dest(table_write_dest),
    .table_write_entry(table_write_entry),
    .table_read_select(table_read_select),
    .table_read_entry(table_read_entry)
  );

  // We write the banks out one by one because the hardened instances are
  // placed by these names. The response valid travels with the read at the
  // top, so rs_valid is left open.
  ipw_bank u_bank_0 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .bank_id(BANK_W'(0)),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .wr_valid(wr_valid),
    .wr_header(wr_header),
    .wr_bank(wr_bank),
    .wr_index(wr_index),
    .wr_data(wr_data),
    .wr_next(wr_next),
    .wr_first(wr_first),
    .wr_last(wr_last),
    .wr_count(wr_count),
    .wr_chain(wr_chain),
    .hw_valid(hw_valid),
    .hw_bank(hw_bank),
    .hw_index(hw_index),
    .hw_field(hw_field),
    .rd_valid(rd_valid),
    .rd_head(rd_head),
    .rd_bank(rd_bank),
    .rd_index(rd_index),
    .rs_valid(),
    .rs_data(rs_data[0]),
    .rs_next(rs_next[0]),
    .rs_last(rs_last[0]),
    .rel_valid(rel_valid),
    .rel_head(rel_head),
    .rel_chain(rel_chain),
    .rel_nobody(rel_nobody),
    .rel_merge(rel_merge),
    .rel_space(rel_space[0]),
    .rel_drop(rel_drop[0]),
    .walk_in_valid(walk_in_valid[0]),
    .walk_in_index(walk_in_index[0]),
    .walk_in_free(walk_in_free[0]),
    .walk_out_valid(walk_out_valid[0]),
    .walk_out_index(walk_out_index[0]),
    .walk_out_free(walk_out_free[0]),
    .fr_body_valid(fr_body_valid[0]),
    .fr_body_index(fr_body_index[0]),
    .fr_head_valid(fr_head_valid[0]),
    .fr_head_index(fr_head_index[0]),
    .fr_body_count(fr_body_count[0]),
    .fr_head_count(fr_head_count[0])
  );

  ipw_bank u_bank_1 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .bank_id(BANK_W'(1)),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .wr_valid(wr_valid),
    .wr_header(wr_header),
    .wr_bank(wr_bank),
    .wr_index(wr_index),
    .wr_data(wr_data),
    .wr_next(wr_next),
    .wr_first(wr_first),
    .wr_last(wr_last),
    .wr_count(wr_count),
    .wr_chain(wr_chain),
    .hw_valid(hw_valid),
    .hw_bank(hw_bank),
    .hw_index(hw_index),
    .hw_field(hw_field),
    .rd_valid(rd_valid),
    .rd_head(rd_head),
    .rd_bank(rd_bank),
    .rd_index(rd_index),
    .rs_valid(),
    .rs_data(rs_data[1]),
    .rs_next(rs_next[1]),
    .rs_last(rs_last[1]),
    .rel_valid(rel_valid),
    .rel_head(rel_head),
    .rel_chain(rel_chain),
    .rel_nobody(rel_nobody),
    .rel_merge(rel_merge),
    .rel_space(rel_space[1]),
    .rel_drop(rel_drop[1]),
    .walk_in_valid(walk_in_valid[1]),
    .walk_in_index(walk_in_index[1]),
    .walk_in_free(walk_in_free[1]),
    .walk_out_valid(walk_out_valid[1]),
    .walk_out_index(walk_out_index[1]),
    .walk_out_free(walk_out_free[1]),
    .fr_body_valid(fr_body_valid[1]),
    .fr_body_index(fr_body_index[1]),
    .fr_head_valid(fr_head_valid[1]),
    .fr_head_index(fr_head_index[1]),
    .fr_body_count(fr_body_count[1]),
    .fr_head_count(fr_head_count[1])
  );

  ipw_bank u_bank_2 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .bank_id(BANK_W'(2)),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .wr_valid(wr_valid),
    .wr_header(wr_header),
    .wr_bank(wr_bank),
    .wr_index(wr_index),
    .wr_data(wr_data),
    .wr_next(wr_next),
    .wr_first(wr_first),
    .wr_last(wr_last),
    .wr_count(wr_count),
    .wr_chain(wr_chain),
    .hw_valid(hw_valid),
    .hw_bank(hw_bank),
    .hw_index(hw_index),
    .hw_field(hw_field),
    .rd_valid(rd_valid),
    .rd_head(rd_head),
    .rd_bank(rd_bank),
    .rd_index(rd_index),
    .rs_valid(),
    .rs_data(rs_data[2]),
    .rs_next(rs_next[2]),
    .rs_last(rs_last[2]),
    .rel_valid(rel_valid),
    .rel_head(rel_head),
    .rel_chain(rel_chain),
    .rel_nobody(rel_nobody),
    .rel_merge(rel_merge),
    .rel_space(rel_space[2]),
    .rel_drop(rel_drop[2]),
    .walk_in_valid(walk_in_valid[2]),
    .walk_in_index(walk_in_index[2]),
    .walk_in_free(walk_in_free[2]),
    .walk_out_valid(walk_out_valid[2]),
    .walk_out_index(walk_out_index[2]),
    .walk_out_free(walk_out_free[2]),
    .fr_body_valid(fr_body_valid[2]),
    .fr_body_index(fr_body_index[2]),
    .fr_head_valid(fr_head_valid[2]),
    .fr_head_index(fr_head_index[2]),
    .fr_body_count(fr_body_count[2]),
    .fr_head_count(fr_head_count[2])
  );

  ipw_bank u_bank_3 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .bank_id(BANK_W'(3)),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .wr_valid(wr_valid),
    .wr_header(wr_header),
    .wr_bank(wr_bank),
    .wr_index(wr_index),
    .wr_data(wr_data),
    .wr_next(wr_next),
    .wr_first(wr_first),
    .wr_last(wr_last),
    .wr_count(wr_count),
    .wr_chain(wr_chain),
    .hw_valid(hw_valid),
    .hw_bank(hw_bank),
    .hw_index(hw_index),
    .hw_field(hw_field),
    .rd_valid(rd_valid),
    .rd_head(rd_head),
    .rd_bank(rd_bank),
    .rd_index(rd_index),
    .rs_valid(),
    .rs_data(rs_data[3]),
    .rs_next(rs_next[3]),
    .rs_last(rs_last[3]),
    .rel_valid(rel_valid),
    .rel_head(rel_head),
    .rel_chain(rel_chain),
    .rel_nobody(rel_nobody),
    .rel_merge(rel_merge),
    .rel_space(rel_space[3]),
    .rel_drop(rel_drop[3]),
    .walk_in_valid(walk_in_valid[3]),
    .walk_in_index(walk_in_index[3]),
    .walk_in_free(walk_in_free[3]),
    .walk_out_valid(walk_out_valid[3]),
    .walk_out_index(walk_out_index[3]),
    .walk_out_free(walk_out_free[3]),
    .fr_body_valid(fr_body_valid[3]),
    .fr_body_index(fr_body_index[3]),
    .fr_head_valid(fr_head_valid[3]),
    .fr_head_index(fr_head_index[3]),
    .fr_body_count(fr_body_count[3]),
    .fr_head_count(fr_head_count[3])
  );

  ipw_bank u_bank_4 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .bank_id(BANK_W'(4)),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .wr_valid(wr_valid),
    .wr_header(wr_header),
    .wr_bank(wr_bank),
    .wr_index(wr_index),
    .wr_data(wr_data),
    .wr_next(wr_next),
    .wr_first(wr_first),
    .wr_last(wr_last),
    .wr_count(wr_count),
    .wr_chain(wr_chain),
    .hw_valid(hw_valid),
    .hw_bank(hw_bank),
    .hw_index(hw_index),
    .hw_field(hw_field),
    .rd_valid(rd_valid),
    .rd_head(rd_head),
    .rd_bank(rd_bank),
    .rd_index(rd_index),
    .rs_valid(),
    .rs_data(rs_data[4]),
    .rs_next(rs_next[4]),
    .rs_last(rs_last[4]),
    .rel_valid(rel_valid),
    .rel_head(rel_head),
    .rel_chain(rel_chain),
    .rel_nobody(rel_nobody),
    .rel_merge(rel_merge),
    .rel_space(rel_space[4]),
    .rel_drop(rel_drop[4]),
    .walk_in_valid(walk_in_valid[4]),
    .walk_in_index(walk_in_index[4]),
    .walk_in_free(walk_in_free[4]),
    .walk_out_valid(walk_out_valid[4]),
    .walk_out_index(walk_out_index[4]),
    .walk_out_free(walk_out_free[4]),
    .fr_body_valid(fr_body_valid[4]),
    .fr_body_index(fr_body_index[4]),
    .fr_head_valid(fr_head_valid[4]),
    .fr_head_index(fr_head_index[4]),
    .fr_body_count(fr_body_count[4]),
    .fr_head_count(fr_head_count[4])
  );

  ipw_bank u_bank_5 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .bank_id(BANK_W'(5)),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10]),
    .wr_valid(wr_valid),
    .wr_header(wr_header),
    .wr_bank(wr_bank),
    .wr_index(wr_index),
    .wr_data(wr_data),
    .wr_next(wr_next),
    .wr_first(wr_first),
    .wr_last(wr_last),
    .wr_count(wr_count),
    .wr_chain(wr_chain),
    .hw_valid(hw_valid),
    .hw_bank(hw_bank),
    .hw_index(hw_index),
    .hw_field(hw_field),
    .rd_valid(rd_valid),
    .rd_head(rd_head),
    .rd_bank(rd_bank),
    .rd_index(rd_index),
    .rs_valid(),
    .rs_data(rs_data[5]),
    .rs_next(rs_next[5]),
    .rs_last(rs_last[5]),
    .rel_valid(rel_valid),
    .rel_head(rel_head),
    .rel_chain(rel_chain),
    .rel_nobody(rel_nobody),
    .rel_merge(rel_merge),
    .rel_space(rel_space[5]),
    .rel_drop(rel_drop[5]),
    .walk_in_valid(walk_in_valid[5]),
    .walk_in_index(walk_in_index[5]),
    .walk_in_free(walk_in_free[5]),
    .walk_out_valid(walk_out_valid[5]),
    .walk_out_index(walk_out_index[5]),
    .walk_out_free(walk_out_free[5]),
    .fr_body_valid(fr_body_valid[5]),
    .fr_body_index(fr_body_index[5]),
    .fr_head_valid(fr_head_valid[5]),
    .fr_head_index(fr_head_index[5]),
    .fr_body_count(fr_body_count[5]),
    .fr_head_count(fr_head_count[5])
  );

  ipw_bank u_bank_6 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .bank_id(BANK_W'(6)),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12]),
    .wr_valid(wr_valid),
    .wr_header(wr_header),
    .wr_bank(wr_bank),
    .wr_index(wr_index),
    .wr_data(wr_data),
    .wr_next(wr_next),
    .wr_first(wr_first),
    .wr_last(wr_last),
    .wr_count(wr_count),
    .wr_chain(wr_chain),
    .hw_valid(hw_valid),
    .hw_bank(hw_bank),
    .hw_index(hw_index),
    .hw_field(hw_field),
    .rd_valid(rd_valid),
    .rd_head(rd_head),
    .rd_bank(rd_bank),
    .rd_index(rd_index),
    .rs_valid(),
    .rs_data(rs_data[6]),
    .rs_next(rs_next[6]),
    .rs_last(rs_last[6]),
    .rel_valid(rel_valid),
    .rel_head(rel_head),
    .rel_chain(rel_chain),
    .rel_nobody(rel_nobody),
    .rel_merge(rel_merge),
    .rel_space(rel_space[6]),
    .rel_drop(rel_drop[6]),
    .walk_in_valid(walk_in_valid[6]),
    .walk_in_index(walk_in_index[6]),
    .walk_in_free(walk_in_free[6]),
    .walk_out_valid(walk_out_valid[6]),
    .walk_out_index(walk_out_index[6]),
    .walk_out_free(walk_out_free[6]),
    .fr_body_valid(fr_body_valid[6]),
    .fr_body_index(fr_body_index[6]),
    .fr_head_valid(fr_head_valid[6]),
    .fr_head_index(fr_head_index[6]),
    .fr_body_count(fr_body_count[6]),
    .fr_head_count(fr_head_count[6])
  );

  ipw_bank u_bank_7 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .bank_id(BANK_W'(7)),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14]),
    .wr_valid(wr_valid),
    .wr_header(wr_header),
    .wr_bank(wr_bank),
    .wr_index(wr_index),
    .wr_data(wr_data),
    .wr_next(wr_next),
    .wr_first(wr_first),
    .wr_last(wr_last),
    .wr_count(wr_count),
    .wr_chain(wr_chain),
    .hw_valid(hw_valid),
    .hw_bank(hw_bank),
    .hw_index(hw_index),
    .hw_field(hw_field),
    .rd_valid(rd_valid),
    .rd_head(rd_head),
    .rd_bank(rd_bank),
    .rd_index(rd_index),
    .rs_valid(),
    .rs_data(rs_data[7]),
    .rs_next(rs_next[7]),
    .rs_last(rs_last[7]),
    .rel_valid(rel_valid),
    .rel_head(rel_head),
    .rel_chain(rel_chain),
    .rel_nobody(rel_nobody),
    .rel_merge(rel_merge),
    .rel_space(rel_space[7]),
    .rel_drop(rel_drop[7]),
    .walk_in_valid(walk_in_valid[7]),
    .walk_in_index(walk_in_index[7]),
    .walk_in_free(walk_in_free[7]),
    .walk_out_valid(walk_out_valid[7]),
    .walk_out_index(walk_out_index[7]),
    .walk_out_free(walk_out_free[7]),
    .fr_body_valid(fr_body_valid[7]),
    .fr_body_index(fr_body_index[7]),
    .fr_head_valid(fr_head_valid[7]),
    .fr_head_index(fr_head_index[7]),
    .fr_body_count(fr_body_count[7]),
    .fr_head_count(fr_head_count[7])
  );

endmodule
