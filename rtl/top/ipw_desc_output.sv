// North output stage of the descriptor link: the output registers and one
// spare pair beside them. qm_desc_ready only enables the output registers and
// sets the spare's valid, so it never reaches the queue. The queue hands over
// a pair whenever the spare is empty, and the spare catches it when the
// output registers are still held.
module ipw_desc_output #(
  parameter int WIDTH = 8,
  parameter int HELD_COPIES = 8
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

  logic [1:0] spare_valid;
  logic [1:0][WIDTH-1:0] spare_data;
  logic [1:0] next_valid;
  logic [1:0][WIDTH-1:0] next_data;
  logic [1:0] spare_kept;
  logic [1:0] valid_unless_ready;
  logic [HELD_COPIES-1:0] held;
  logic [BITS-1:0] next_bits;
  logic [BITS-1:0] data_bits;
  logic [BITS-1:0] bits_unless_ready;

  // The queue only hands over when the spare is empty, so an offered pair
  // always has a place whatever the ready does in this cycle.
  assign in_room = !spare_valid[0];

  // Everything that does not depend on qm_desc_ready is worked out first,
  // and the ready then selects in the last gate before each flop. Written
  // as an enable (ready or no valid pair), Yosys extracts that enable and
  // puts the ready two gates before the flops; as an AND-OR it cannot, and
  // the ready's path from the port, which has 329 ps, ends in one gate.
  assign next_valid = spare_valid[0] ? spare_valid : in_valid;
  assign next_data = spare_valid[0] ? spare_data : in_data;
  assign spare_kept = in_valid[0] ? in_valid : spare_valid;
  assign valid_unless_ready = out_valid[0] ? out_valid : next_valid;

  // The data registers see whether a pair is held through copies of
  // out_valid[0], one for every ten or so bits, so that the ready meets
  // eight gates and each of them ten multiplexers, where one enable gate
  // drove all 80 through three levels of buffers (top-route-09).
  assign next_bits = next_data;
  assign data_bits = out_data;

  for (genvar b = 0; b < BITS; b++) begin : g_bit
    localparam int COPY = b * HELD_COPIES / BITS;

    assign bits_unless_ready[b] = held[COPY] ? data_bits[b] : next_bits[b];
  end

  // spare pair: emptied whenever the output registers load, else it keeps
  // its pair or catches the offered one
  always_ff @(posedge clk) begin
    if (!valid_clear_n) begin
      spare_valid <= '0;
    end else begin
      spare_valid <= {2{!out_ready && out_valid[0]}} & spare_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid[0]) begin
      spare_data <= in_data;
    end
  end

  // output registers: the next pair with the ready, else the held pair, or
  // the next pair while none is held
  always_ff @(posedge clk) begin
    if (!valid_clear_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= ({2{out_ready}} & next_valid) | ({2{!out_ready}} & valid_unless_ready);
    end
  end

  // Each copy follows out_valid[0] from its own value, so synthesis keeps
  // them apart.
  always_ff @(posedge clk) begin
    if (!valid_clear_n) begin
      held <= '0;
    end else begin
      for (int c = 0; c < HELD_COPIES; c++) begin
        held[c] <= next_valid[0] || (!out_ready && held[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    out_data <= ({BITS{out_ready}} & next_bits) | ({BITS{!out_ready}} & bits_unless_ready);
  end

  assign empty = !out_valid[0] && !spare_valid[0];

endmodule
