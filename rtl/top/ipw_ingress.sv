// Ingress port. Cells pass the input register into a three-entry queue whose
// oldest entry is the cell that the scheduler works from. The header fields
// that its decision needs are worked out on the way into the queue and kept
// again in a small head register, so the decision starts from flops. The
// scheduler's take moves the queue's read pointer and loads the head
// register's few fields; the wide fields are read from the queue at the read
// pointer, and the queue is written whatever the take does. A take therefore
// reaches some sixty flops instead of every data bit of the cell.
//
// The queue holds what the skid buffer's two entries and the head register
// held before, cell for cell and cycle for cycle: a cell in the input
// register is the head in the next cycle if the queue is otherwise empty,
// and the input ready is raised on the same count as before.
module ipw_ingress
  import ipw_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ready_clear_n,
  input  logic enable,

  input  logic in_valid,
  output logic in_ready,
  input  logic [CELL_W-1:0] in_data,
  input  logic in_sop,
  input  logic in_eop,
  input  logic [BYTES_W-1:0] in_bytes,
  input  logic [DEST_W-1:0] in_dest,

  output logic cell_valid,
  output logic cell_sop,
  output logic cell_eop,
  output logic [BYTES_W-1:0] cell_bytes,
  output logic [DEST_W-1:0] cell_dest,
  output logic [CELL_W-1:0] cell_data,
  output logic cell_drop,
  output logic cell_nobody,
  output logic cell_multi,
  output logic [8:0] cell_body_cells,
  input  logic cell_take
);

  localparam int DEPTH = 3;
  // Head fields: sop, eop, drop, nobody, multi, body cells and destinations
  localparam int HEAD_W = 5 + 9 + DEST_W;

  logic accept;
  logic held_valid;
  logic held_sop;
  logic held_eop;
  logic [BYTES_W-1:0] held_bytes;
  logic [DEST_W-1:0] held_dest;
  logic [CELL_W-1:0] held_data;
  logic [BYTES_W-1:0] bytes_less_one;
  logic [HEAD_W-1:0] held_head;

  logic [DEPTH-1:0] write_at;
  logic [DEPTH-1:0] read_at;
  logic [DEPTH-1:0] read_next;
  logic [1:0] count;
  logic [1:0] count_next;
  logic [HEAD_W-1:0] head [DEPTH];
  logic [BYTES_W-1:0] bytes [DEPTH];
  logic [CELL_W-1:0] data [DEPTH];
  logic [HEAD_W-1:0] head_stay;
  logic [HEAD_W-1:0] head_after;
  logic [HEAD_W-1:0] head_fields;

  // input register
  assign accept = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    held_sop <= in_sop;
    held_eop <= in_eop;
    held_bytes <= in_bytes;
    held_dest <= in_dest;
    held_data <= in_data;
  end

  // The scheduler's header fields, worked out on the way into the queue
  assign bytes_less_one = held_bytes - 1'b1;
  assign held_head = {held_sop,
                      held_eop,
                      (held_bytes == '0) || (held_dest == '0),
                      held_bytes <= BYTES_W'(32),
                      (held_dest & (held_dest - 1'b1)) != '0,
                      bytes_less_one[BYTES_W-1:5],
                      held_dest};

  // queue: written at write_at from the input register, read at read_at
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (held_valid && write_at[i]) begin
        head[i] <= held_head;
        bytes[i] <= held_bytes;
        data[i] <= held_data;
      end
    end
  end

  // The scheduler takes only a valid cell, so a take always finds one.
  assign count_next = count + 2'(held_valid) - 2'(cell_take);
  assign read_next = {read_at[DEPTH-2:0], read_at[DEPTH-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_at <= DEPTH'(1);
      read_at <= DEPTH'(1);
      count <= '0;
    end else begin
      if (held_valid) begin
        write_at <= {write_at[DEPTH-2:0], write_at[DEPTH-1]};
      end
      if (cell_take) begin
        read_at <= read_next;
      end
      count <= count_next;
    end
  end

  // Head register. Without a take the head stays, or comes from the input
  // register into an empty queue; with a take it is the next entry, or the
  // input register's cell if no other entry is left.
  always_comb begin
    head_after = held_head;
    for (int i = 0; i < DEPTH; i++) begin
      if (count >= 2'd2 && read_next[i]) begin
        head_after = head[i];
      end
    end
  end

  assign head_stay = cell_valid ? head_fields : held_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= count_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    head_fields <= cell_take ? head_after : head_stay;
  end

  assign {cell_sop, cell_eop, cell_drop, cell_nobody, cell_multi, cell_body_cells, cell_dest} = head_fields;

  // The wide fields are read from the queue.
  always_comb begin
    cell_bytes = '0;
    cell_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      cell_bytes = cell_bytes | ({BYTES_W{read_at[i]}} & bytes[i]);
      cell_data = cell_data | ({CELL_W{read_at[i]}} & data[i]);
    end
  end

  // The ready is a register, raised while the queue, less its head, and the
  // input register together will hold at most one cell after this edge.
  always_ff @(posedge clk) begin
    if (!ready_clear_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= enable && (count_next <= 2'd1 || (count_next == 2'd2 && !accept));
    end
  end

endmodule
