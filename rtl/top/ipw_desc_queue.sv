// Descriptor queue of 40 entries in front of the north output stage. Entries
// of a packet are held until its last body write has been launched, and then
// leave in order, two a cycle, to the output stage or, for a closed packet,
// to the release router. Places are reserved when the copies are scheduled,
// so the scheduler never issues a copy that would find the queue full.
module ipw_desc_queue
  import ipw_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic valid_clear_n,

  input  logic [1:0] reserve,
  output logic room,

  input  logic [1:0] push,
  input  logic [1:0][DEST_NUM_W-1:0] push_dest,
  input  logic [1:0][HEAD_PTR_W-1:0] push_head,
  input  logic [BODY_PTR_W-1:0] push_chain,
  input  logic push_nobody,
  input  logic [BYTES_W-1:0] push_bytes,
  input  logic push_ready,
  input  logic push_closed,
  input  logic packet_done,
  input  logic packet_closed,

  output logic [1:0] qm_desc_valid,
  input  logic qm_desc_ready,
  output logic [2*DEST_NUM_W-1:0] qm_desc_dest,
  output logic [2*HEAD_PTR_W-1:0] qm_desc_head,
  output logic [2*BODY_PTR_W-1:0] qm_desc_chain,
  output logic [1:0] qm_desc_nobody,
  output logic [2*BYTES_W-1:0] qm_desc_bytes,

  output logic [1:0] closed_valid,
  output logic [1:0][HEAD_PTR_W-1:0] closed_head,
  output logic [1:0][BODY_PTR_W-1:0] closed_chain,
  output logic [1:0] closed_nobody,
  input  logic closed_take,

  output logic empty
);

  // One packet's 32 entries wait until its last body write is launched and
  // leave some cycles after that cell was taken, while the next packet's
  // copies, two a cycle, reserve the other 8 places as the room flag counts
  // them. 40 is the least even size at which a packet to every destination
  // behind another keeps the ingress rate (the bench's rate run).
  localparam int DEPTH = 40;
  localparam int LEVEL_W = $clog2(DEPTH) + 1;
  localparam int ENTRY_W = DEST_NUM_W + HEAD_PTR_W + BODY_PTR_W + 1 + BYTES_W;

  logic [DEPTH-1:0][ENTRY_W-1:0] entry;
  logic [DEPTH-1:0] waiting;
  logic [DEPTH-1:0] closed;

  logic [DEPTH-1:0] write_at;
  logic [DEPTH-1:0] write_after;
  logic [DEPTH-1:0] read_at;
  logic [DEPTH-1:0] read_after;
  logic [LEVEL_W-1:0] pushed;
  logic [LEVEL_W-1:0] popped;
  logic [LEVEL_W-1:0] popped_one_more;
  logic [LEVEL_W-1:0] reserved;
  logic [LEVEL_W-1:0] reserved_next;
  logic [LEVEL_W-1:0] held_places;
  logic [LEVEL_W-1:0] reserved_one;
  logic [LEVEL_W-1:0] reserved_two;
  logic room_if_none;
  logic room_if_one;
  logic room_if_two;
  logic room_next;

  logic [1:0][ENTRY_W-1:0] push_entry;
  logic write_odd;
  logic read_odd;
  logic [DEPTH-1:0] write_enable;
  logic [1:0][ENTRY_W-1:0] half_write;
  logic [1:0][ENTRY_W-1:0] half_read;
  logic [1:0][ENTRY_W-1:0] head_entry;
  logic [1:0] head_waiting;
  logic [1:0] head_closed;
  logic [1:0] present;
  logic [1:0] normal;
  logic [1:0] closed_ready;
  logic handover;
  logic [1:0] offer;
  logic output_clear_n;
  logic output_empty;
  logic [1:0][ENTRY_W-1:0] output_entry;
  logic leave;
  logic [1:0] push_count;
  logic [1:0] normal_count;
  logic [1:0] closed_count;
  logic [1:0] leave_count;

  localparam logic [DEPTH-1:0] ODD = {(DEPTH / 2){2'b10}};

  // rotate a one-hot place by up to two
  function automatic logic [DEPTH-1:0] advance(input logic [DEPTH-1:0] place, input logic [1:0] count);
    logic [2*DEPTH-1:0] doubled;
    doubled = {place, place} << count;
    return doubled[2*DEPTH-1 -: DEPTH];
  endfunction

  // Places are one-hot rings. We split the entries into an even and an odd
  // half, so each half takes one lane and gives one head entry, and a swap
  // puts the lanes back in order.
  assign write_after = advance(write_at, 2'd1);
  assign read_after = advance(read_at, 2'd1);
  assign write_odd = (write_at & ODD) != '0;
  assign read_odd = (read_at & ODD) != '0;

  // push
  assign push_count = {push[1], push[0] && !push[1]};

  for (genvar l = 0; l < 2; l++) begin : g_lane
    assign push_entry[l] = {push_dest[l], push_head[l], push_chain, push_nobody, push_bytes};
  end

  assign half_write[0] = write_odd ? push_entry[1] : push_entry[0];
  assign half_write[1] = write_odd ? push_entry[0] : push_entry[1];
  assign write_enable = ({DEPTH{push[0]}} & write_at) | ({DEPTH{push[1]}} & write_after);

  // head of the queue
  always_comb begin
    half_read = '0;
    for (int i = 0; i < DEPTH; i++) begin
      half_read[i % 2] = half_read[i % 2] | (entry[i] & {ENTRY_W{read_at[i] || read_after[i]}});
    end
  end

  assign head_entry[0] = read_odd ? half_read[1] : half_read[0];
  assign head_entry[1] = read_odd ? half_read[0] : half_read[1];

  assign head_waiting = {(waiting & read_after) != '0, (waiting & read_at) != '0};
  assign head_closed = {(closed & read_after) != '0, (closed & read_at) != '0};

  assign present[0] = (pushed != popped) && !head_waiting[0];
  assign present[1] = (pushed != popped_one_more) && !head_waiting[1];
  assign normal[0] = present[0] && !head_closed[0];
  assign normal[1] = normal[0] && present[1] && !head_closed[1];
  assign closed_ready[0] = present[0] && head_closed[0];
  assign closed_ready[1] = closed_ready[0] && present[1] && head_closed[1];

  for (genvar l = 0; l < 2; l++) begin : g_closed
    assign closed_head[l] = head_entry[l][BODY_PTR_W + 1 + BYTES_W +: HEAD_PTR_W];
    assign closed_chain[l] = head_entry[l][1 + BYTES_W +: BODY_PTR_W];
    assign closed_nobody[l] = head_entry[l][BYTES_W];
  end
  assign closed_valid = closed_ready;

  // The queue hands a pair to the output stage only while its spare is empty,
  // so qm_desc_ready stays out of the queue.
  assign offer = handover ? normal : 2'b00;
  assign leave = handover || closed_take;
  assign normal_count = {normal[1], normal[0] && !normal[1]};
  assign closed_count = {closed_ready[1], closed_ready[0] && !closed_ready[1]};
  assign leave_count = closed_take ? closed_count : normal_count;

  // entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_enable[i]) begin
        entry[i] <= half_write[i % 2];
      end
    end
  end

  // A packet's entries wait until its last body write is launched. Only one
  // packet can be waiting at a time, so that event releases every entry
  // still waiting and gives it the packet's fate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write_enable[i]) begin
          waiting[i] <= !push_ready;
        end else if (packet_done) begin
          waiting[i] <= 1'b0;
        end
      end
    end
  end

  // fate of each entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_enable[i]) begin
        closed[i] <= push_closed;
      end else if (packet_done && waiting[i]) begin
        closed[i] <= packet_closed;
      end
    end
  end

  // Fill and reservations are differences of free-running counts. The room
  // flag leaves out the pops of this cycle to keep the leave logic off its
  // path, and it keeps two places for the copies of the next slot. The
  // scheduler's reservation comes late in the cycle, so the sums and the
  // room for each of its three values are worked out from the flops, and
  // the reservation only selects among them.
  assign held_places = reserved - popped;
  assign reserved_one = reserved + LEVEL_W'(1);
  assign reserved_two = reserved + LEVEL_W'(2);
  assign room_if_none = held_places <= LEVEL_W'(DEPTH - 2);
  assign room_if_one = held_places <= LEVEL_W'(DEPTH - 3);
  assign room_if_two = held_places <= LEVEL_W'(DEPTH - 4);

  always_comb begin
    case (reserve)
      2'd1: begin
        reserved_next = reserved_one;
        room_next = room_if_one;
      end
      2'd2: begin
        reserved_next = reserved_two;
        room_next = room_if_two;
      end
      default: begin
        reserved_next = reserved;
        room_next = room_if_none;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_at <= DEPTH'(1);
      pushed <= '0;
      reserved <= '0;
      room <= 1'b1;
    end else begin
      write_at <= advance(write_at, push_count);
      pushed <= pushed + LEVEL_W'(push_count);
      reserved <= reserved_next;
      room <= room_next;
    end
  end

  // We put the reset under the enable so that these flops can take a clock
  // gate.
  always_ff @(posedge clk) begin
    if (!rst_n || leave) begin
      read_at <= rst_n ? advance(read_at, leave_count) : DEPTH'(1);
      popped <= rst_n ? popped + LEVEL_W'(leave_count) : '0;
      popped_one_more <= rst_n ? popped_one_more + LEVEL_W'(leave_count) : LEVEL_W'(1);
    end
  end

  // north output stage
  // The raw reset clears the valids from the first edge of a reset. The core
  // reset covers the edge after a one-cycle reset, when the queue behind
  // them still holds its old state.
  assign output_clear_n = valid_clear_n && rst_n;

  ipw_desc_output #(
    .WIDTH(ENTRY_W)
  ) u_output (
    .clk(clk),
    .valid_clear_n(output_clear_n),
    .in_valid(offer),
    .in_data(head_entry),
    .in_room(handover),
    .out_valid(qm_desc_valid),
    .out_ready(qm_desc_ready),
    .out_data(output_entry),
    .empty(output_empty)
  );

  for (genvar l = 0; l < 2; l++) begin : g_port
    assign {qm_desc_dest[l*DEST_NUM_W +: DEST_NUM_W], qm_desc_head[l*HEAD_PTR_W +: HEAD_PTR_W],
            qm_desc_chain[l*BODY_PTR_W +: BODY_PTR_W], qm_desc_nobody[l],
            qm_desc_bytes[l*BYTES_W +: BYTES_W]} = output_entry[l];
  end

  assign empty = (reserved == popped) && output_empty;

endmodule
