// North output stage of the descriptor link: a queue of two pair slots whose
// read slot drives the port through a multiplexer. qm_desc_ready only moves
// the read select, which has a copy for every few port bits, and clears the
// valid of the slot that leaves, so it reaches a dozen flops and never the
// data registers or the queue. A pair is written into the write slot when
// that slot is empty, and the queue is told only whether both slots are full.
module ipw_desc_output #(
  parameter int WIDTH = 8,
  parameter int SELECT_COPIES = 8
) (
  input  logic clk,
  input  logic valid_clear_n,

  input  logic [1:0] in_valid,
  input  logic [1:0][WIDTH-1:0] in_data,
  output logic in_room,

  output logic [1:0] out_valid,
  input  logic out_ready,
  output logic [1:0][WIDTH-1:0] out_data,

  output logic empty
);

  localparam int BITS = 2 * WIDTH;

  logic [1:0][1:0] slot_valid;
  logic [1:0][1:0][WIDTH-1:0] slot_data;
  logic write_slot;
  logic [SELECT_COPIES-1:0] read_select;
  logic leave;
  logic [BITS-1:0] even_bits;
  logic [BITS-1:0] odd_bits;
  logic [BITS-1:0] port_bits;

  // One slot is always free while the stage is not full, so the queue's
  // handover never waits for the ready.
  assign in_room = !(slot_valid[0][0] && slot_valid[1][0]);
  assign empty = !slot_valid[0][0] && !slot_valid[1][0];

  // port side
  assign out_valid = read_select[0] ? slot_valid[1] : slot_valid[0];
  assign leave = out_ready && out_valid[0];

  assign even_bits = slot_data[0];
  assign odd_bits = slot_data[1];

  for (genvar b = 0; b < BITS; b++) begin : g_port_bit
    localparam int COPY = b * SELECT_COPIES / BITS;

    assign port_bits[b] = read_select[COPY] ? odd_bits[b] : even_bits[b];
  end

  assign out_data = port_bits;

  // Every copy of the read select steps on its own value, so synthesis keeps
  // them apart.
  always_ff @(posedge clk) begin
    if (!valid_clear_n) begin
      read_select <= '0;
    end else begin
      for (int c = 0; c < SELECT_COPIES; c++) begin
        read_select[c] <= read_select[c] ^ leave;
      end
    end
  end

  // write side
  always_ff @(posedge clk) begin
    if (!valid_clear_n) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= write_slot ^ in_valid[0];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic write_here;
    logic leave_here;

    assign write_here = in_valid[0] && (write_slot == 1'(s));
    assign leave_here = leave && (read_select[0] == 1'(s));

    always_ff @(posedge clk) begin
      if (!valid_clear_n) begin
        slot_valid[s] <= '0;
      end else if (write_here) begin
        slot_valid[s] <= in_valid;
      end else if (leave_here) begin
        slot_valid[s] <= '0;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        slot_data[s] <= in_data;
      end
    end
  end

endmodule
