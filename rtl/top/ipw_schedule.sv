// Write scheduler. Each cycle it takes at most one ingress cell and fixes what
// the body bus and the two head copy lanes will carry, two cycles before the
// launch. Body cells go to consecutive banks and take the index of their
// successor from the next bank's offer queue, so every link word is complete
// when written. Head copies go two a cycle, in destination order, to the next
// banks in a rotation of their own that has a head slot on offer.
module ipw_schedule
  import ipw_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic cell_valid,
  input  logic cell_sop,
  input  logic cell_eop,
  input  logic [BYTES_W-1:0] cell_bytes,
  input  logic [DEST_W-1:0] cell_dest,
  input  logic [CELL_W-1:0] cell_data,
  input  logic cell_drop,
  input  logic cell_nobody,
  input  logic cell_multi,
  input  logic [8:0] cell_body_cells,
  output logic cell_take,

  input  logic [NUM_BANKS-1:0] body_offer,
  input  logic [NUM_BANKS-1:0][BODY_INDEX_W-1:0] body_index,
  output logic [NUM_BANKS-1:0] body_pop,
  input  logic [NUM_BANKS-1:0] head_offer,
  input  logic [NUM_BANKS-1:0][HEAD_INDEX_W-1:0] head_index,
  output logic [NUM_BANKS-1:0] head_pop,

  input  logic desc_room,
  output logic [1:0] desc_reserve,

  output logic sched_write_valid,
  output logic sched_write_header,
  output logic [BANK_W-1:0] sched_write_bank,
  output logic [BODY_INDEX_W-1:0] sched_write_index,
  output logic [BODY_INDEX_W-1:0] sched_write_next,
  output logic sched_write_first,
  output logic sched_write_last,
  output logic [COUNT_W-1:0] sched_write_count,
  output logic [CELL_W-1:0] sched_data,
  output logic sched_done,
  output logic sched_closed,
  output logic [1:0] sched_lane_valid,
  output logic [1:0][BANK_W-1:0] sched_lane_bank,
  output logic [1:0][HEAD_INDEX_W-1:0] sched_lane_index,
  output logic [1:0][DEST_W-1:0] sched_lane_select,
  output logic sched_copies_ready,
  output logic sched_copies_closed,
  output logic [BYTES_W-1:0] sched_bytes,
  output logic sched_nobody,
  output logic [BODY_PTR_W-1:0] sched_chain,

  output logic drop_empty,
  output logic drop_orphan,
  output logic drop_trunc,
  output logic packet_open
);

  // packet state
  logic open;
  logic closing;
  logic discard;
  logic first_pending;
  logic [8:0] remaining;
  logic last_left;
  logic [NUM_BANKS-1:0] stripe;
  logic [BODY_INDEX_W-1:0] next_index;
  logic [DEST_W-1:0] copy_mask;
  logic [NUM_BANKS-1:0] turn_mask;
  logic [BYTES_W-1:0] packet_bytes;
  logic [COUNT_W-1:0] packet_count;
  logic packet_nobody;
  logic [BODY_PTR_W-1:0] packet_chain;
  logic packet_done;
  logic packet_closed;

  logic [NUM_BANKS-1:0] stripe_next;
  logic [BANK_W-1:0] stripe_bank;
  logic here_ready;
  logic next_ready;
  logic [BODY_INDEX_W-1:0] here_index;
  logic [BODY_INDEX_W-1:0] next_offer;
  logic header_chain_ready;
  logic is_header;
  logic is_body;
  logic last_cell;

  logic close_now;
  logic body_now;
  logic header_now;
  logic drop_now;
  logic skip_now;
  logic trunc_now;
  logic done_now;

  logic [DEST_W-1:0] held_rest_one;
  logic [DEST_W-1:0] held_rest_two;
  logic [DEST_W-1:0] header_rest_one;
  logic [DEST_W-1:0] header_rest_two;
  logic [DEST_W-1:0] copy_source;
  logic [DEST_W-1:0] rest_one;
  logic [DEST_W-1:0] rest_two;
  logic [1:0] dest_found;
  logic [1:0][DEST_W-1:0] dest_select;
  logic [DEST_W-1:0] copy_left;
  logic [2*NUM_BANKS-1:0] bank_order;
  logic [2*NUM_BANKS-1:0] order_rest_one;
  logic [2*NUM_BANKS-1:0] order_rest_two;
  logic [1:0] bank_found;
  logic [1:0][NUM_BANKS-1:0] bank_select;
  logic [NUM_BANKS-1:0] last_bank;
  logic [NUM_BANKS-1:0] beyond_last;
  logic [1:0][BANK_W-1:0] bank_number;
  logic [1:0][HEAD_INDEX_W-1:0] slot_index;
  logic [1:0] issue;

  logic [COUNT_W-1:0] header_count;
  logic [BYTES_W-1:0] slot_bytes;
  logic slot_nobody;
  logic [BODY_PTR_W-1:0] slot_chain;

  logic [NUM_BANKS-1:0] body_ready;
  logic [NUM_BANKS-1:0] head_ready;

  // Each offer queue's valid bits are copied here from its offers and pops,
  // so the decision below starts at the scheduler's own flops and not at
  // sixteen queues spread along the spine; the queues take the pops a cycle
  // later.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_ready
    ipw_offer_ready u_body_ready (
      .clk(clk),
      .rst_n(rst_n),
      .offer(body_offer[b]),
      .pop(body_pop[b]),
      .ready(body_ready[b])
    );

    ipw_offer_ready u_head_ready (
      .clk(clk),
      .rst_n(rst_n),
      .offer(head_offer[b]),
      .pop(head_pop[b]),
      .ready(head_ready[b])
    );
  end

  // The stripe is kept one-hot, so picking a bank's offer is an AND-OR and
  // the next bank is a rotation.
  assign stripe_next = {stripe[NUM_BANKS-2:0], stripe[NUM_BANKS-1]};
  assign here_ready = (body_ready & stripe) != '0;
  assign next_ready = (body_ready & stripe_next) != '0;

  always_comb begin
    stripe_bank = '0;
    here_index = '0;
    next_offer = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      stripe_bank = stripe_bank | ({BANK_W{stripe[b]}} & BANK_W'(b));
      here_index = here_index | ({BODY_INDEX_W{stripe[b]}} & body_index[b]);
      next_offer = next_offer | ({BODY_INDEX_W{stripe_next[b]}} & body_index[b]);
    end
  end

  assign header_chain_ready = cell_nobody || here_ready;

  // slot decision
  assign is_header = cell_valid && cell_sop;
  assign is_body = cell_valid && !cell_sop;
  // The last body cell is known from a flop that follows remaining == 1, so
  // the count's compare stays off the decision's path into the offer pops.
  assign last_cell = last_left;

  assign close_now = closing || (open && is_header);
  assign body_now = !closing && open && is_body && (last_cell || next_ready);
  assign header_now = !closing && !open && is_header && !cell_drop && (copy_mask == '0)
                      && header_chain_ready;
  assign drop_now = !closing && !open && is_header && cell_drop;
  assign skip_now = !closing && !open && is_body;
  assign cell_take = body_now || header_now || drop_now || skip_now;

  assign trunc_now = (!closing && open && is_header)
                     || (body_now && cell_eop && !last_cell)
                     || (header_now && cell_eop && !cell_nobody);
  assign done_now = close_now || (body_now && last_cell) || (header_now && cell_nobody);

  // mask bits with a set bit below
  function automatic logic [DEST_W-1:0] above_lowest(input logic [DEST_W-1:0] mask);
    logic [DEST_W-1:0] seen;
    seen = mask;
    for (int step = 1; step < DEST_W; step = step * 2) begin
      seen = seen | (seen << step);
    end
    return mask & (seen << 1);
  endfunction

  // We search both masks at once and let the late header decision pick one.
  // A header is only taken when the previous packet has no copy left.
  assign held_rest_one = above_lowest(copy_mask);
  assign held_rest_two = above_lowest(held_rest_one);
  assign header_rest_one = above_lowest(cell_dest);
  assign header_rest_two = above_lowest(header_rest_one);

  always_comb begin
    if (header_now) begin
      copy_source = cell_dest;
      rest_one = header_rest_one;
      rest_two = header_rest_two;
    end else begin
      copy_source = copy_mask;
      rest_one = held_rest_one;
      rest_two = held_rest_two;
    end
  end

  assign dest_found = header_now ? {cell_multi, 1'b1} : {held_rest_one != '0, copy_mask != '0};
  assign dest_select[0] = copy_source & ~rest_one;
  assign dest_select[1] = rest_one & ~rest_two;

  // Next two banks with a head slot on offer. Banks from the rotation point
  // upwards come first in the doubled order, then those below it.
  assign bank_order = {head_ready & ~turn_mask, head_ready & turn_mask};
  assign order_rest_one = (2*NUM_BANKS)'(above_lowest(DEST_W'(bank_order)));
  assign order_rest_two = (2*NUM_BANKS)'(above_lowest(DEST_W'(order_rest_one)));
  assign bank_found = {order_rest_one != '0, bank_order != '0};

  always_comb begin
    logic [2*NUM_BANKS-1:0] first;
    logic [2*NUM_BANKS-1:0] second;
    first = bank_order & ~order_rest_one;
    second = order_rest_one & ~order_rest_two;
    bank_select[0] = first[NUM_BANKS-1:0] | first[2*NUM_BANKS-1:NUM_BANKS];
    bank_select[1] = second[NUM_BANKS-1:0] | second[2*NUM_BANKS-1:NUM_BANKS];
  end

  // bank numbers and head slots
  always_comb begin
    bank_number = '0;
    slot_index = '0;
    for (int l = 0; l < 2; l++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_number[l] = bank_number[l] | ({BANK_W{bank_select[l][b]}} & BANK_W'(b));
        slot_index[l] = slot_index[l] | ({HEAD_INDEX_W{bank_select[l][b]}} & head_index[b]);
      end
    end
  end

  // copies issued
  assign issue[0] = desc_room && dest_found[0] && bank_found[0];
  assign issue[1] = desc_room && dest_found[1] && bank_found[1];
  assign desc_reserve = {issue[1], issue[0] && !issue[1]};

  assign copy_left = issue[1] ? rest_two : (issue[0] ? rest_one : copy_source);

  // offer pops
  assign body_pop = ({NUM_BANKS{header_now && !cell_nobody}} & stripe)
                    | ({NUM_BANKS{body_now && !last_cell}} & stripe_next);

  assign head_pop = ({NUM_BANKS{issue[0]}} & bank_select[0]) | ({NUM_BANKS{issue[1]}} & bank_select[1]);

  // rotation point
  assign last_bank = issue[1] ? bank_select[1] : bank_select[0];

  always_comb begin
    logic [NUM_BANKS-1:0] seen;
    seen = last_bank;
    for (int step = 1; step < NUM_BANKS; step = step * 2) begin
      seen = seen | (seen << step);
    end
    beyond_last = seen << 1;
  end

  // chain count
  always_comb begin
    header_count = '0;
    for (int d = 0; d < DEST_W; d++) begin
      header_count = header_count + COUNT_W'(cell_dest[d]);
    end
  end

  // packet fields of this slot
  assign slot_bytes = header_now ? cell_bytes : packet_bytes;
  assign slot_nobody = header_now ? cell_nobody : packet_nobody;
  always_comb begin
    slot_chain = packet_chain;
    if (header_now) begin
      slot_chain = cell_nobody ? '0 : {stripe_bank, here_index};
    end
  end

  // state update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      closing <= 1'b0;
      discard <= 1'b0;
      first_pending <= 1'b0;
      remaining <= '0;
      last_left <= 1'b0;
      stripe <= NUM_BANKS'(1);
      copy_mask <= '0;
      turn_mask <= '1;
      packet_done <= 1'b0;
      packet_closed <= 1'b0;
    end else begin
      copy_mask <= copy_left;

      if (issue[0]) begin
        turn_mask <= (beyond_last == '0) ? '1 : beyond_last;
      end

      if (drop_now) begin
        discard <= !cell_eop;
      end else if (header_now || (skip_now && cell_eop)) begin
        discard <= 1'b0;
      end

      if (header_now) begin
        first_pending <= 1'b1;
        remaining <= cell_body_cells;
        last_left <= (cell_body_cells == 9'd1);
        open <= !cell_nobody && !cell_eop;
        closing <= !cell_nobody && cell_eop;
        packet_done <= cell_nobody;
        packet_closed <= 1'b0;
      end

      if (body_now) begin
        stripe <= stripe_next;
        first_pending <= 1'b0;
        remaining <= remaining - 1'b1;
        last_left <= (remaining == 9'd2);
        if (last_cell || cell_eop) begin
          open <= 1'b0;
        end
        if (!last_cell && cell_eop) begin
          closing <= 1'b1;
        end
        if (last_cell) begin
          packet_done <= 1'b1;
        end
      end

      if (close_now) begin
        stripe <= stripe_next;
        first_pending <= 1'b0;
        open <= 1'b0;
        closing <= 1'b0;
        packet_done <= 1'b1;
        packet_closed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_now) begin
      packet_bytes <= cell_bytes;
      packet_count <= header_count;
      packet_nobody <= cell_nobody;
      packet_chain <= slot_chain;
    end
    if (header_now) begin
      next_index <= here_index;
    end else if (body_now) begin
      next_index <= next_offer;
    end
  end

  // schedule register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_write_valid <= 1'b0;
      sched_done <= 1'b0;
      sched_lane_valid <= '0;
      drop_empty <= 1'b0;
      drop_orphan <= 1'b0;
      drop_trunc <= 1'b0;
    end else begin
      sched_write_valid <= close_now || body_now || header_now;
      sched_done <= done_now;
      sched_lane_valid <= issue;
      drop_empty <= drop_now;
      drop_orphan <= skip_now && !discard;
      drop_trunc <= trunc_now;
    end
  end

  always_ff @(posedge clk) begin
    sched_write_header <= header_now;
    sched_write_bank <= stripe_bank;
    sched_write_index <= next_index;
    sched_write_next <= next_offer;
    sched_write_first <= first_pending;
    sched_write_last <= close_now || last_cell;
    sched_write_count <= header_now ? header_count : packet_count;
    sched_data <= close_now ? '0 : cell_data;
    sched_closed <= close_now;
    sched_copies_ready <= header_now ? cell_nobody : (packet_done || done_now);
    sched_copies_closed <= !header_now && (packet_closed || close_now);
    sched_bytes <= slot_bytes;
    sched_nobody <= slot_nobody;
    sched_chain <= slot_chain;
    for (int l = 0; l < 2; l++) begin
      sched_lane_bank[l] <= bank_number[l];
      sched_lane_index[l] <= slot_index[l];
      sched_lane_select[l] <= dest_select[l];
    end
  end

  assign packet_open = open || closing;

endmodule
