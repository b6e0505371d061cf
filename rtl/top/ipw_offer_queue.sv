// Offers of one kind from one bank, registered at the top and kept in a
// four-entry queue that shifts towards its head. The scheduler decides from
// its own copy of the queue's valid bits (ipw_offer_ready), so its pop comes
// back here through a register: the queue shifts one cycle after the pop,
// and until then it shows the entry behind the popped one.
module ipw_offer_queue #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic capture,
  input  logic fr_valid,
  input  logic [WIDTH-1:0] fr_index,
  input  logic pop,
  output logic offer,
  output logic [WIDTH-1:0] index
);

  localparam int DEPTH = 4;

  logic offer_valid;
  logic [WIDTH-1:0] offer_index;
  logic pop_late;
  logic [DEPTH-1:0] valid;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] kept_valid;
  logic [WIDTH-1:0] kept_entry [DEPTH];
  logic [DEPTH-1:0] fill_here;

  // offer and pop registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      pop_late <= 1'b0;
    end else begin
      offer_valid <= capture && fr_valid;
      pop_late <= pop;
    end
  end

  always_ff @(posedge clk) begin
    offer_index <= fr_index;
  end

  // The bank keeps at most four offers unwritten, and a popped offer stays
  // unwritten until its write reaches the bank, at least two cycles after
  // the pop, so the queue never fills.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == DEPTH - 1) begin
        kept_valid[i] = valid[i] && !pop_late;
        kept_entry[i] = entry[i];
      end else begin
        kept_valid[i] = pop_late ? valid[i+1] : valid[i];
        kept_entry[i] = pop_late ? entry[i+1] : entry[i];
      end
    end
    fill_here[0] = offer_valid && !kept_valid[0];
    for (int i = 1; i < DEPTH; i++) begin
      fill_here[i] = offer_valid && !kept_valid[i] && kept_valid[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= kept_valid | fill_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] <= fill_here[i] ? offer_index : kept_entry[i];
    end
  end

  assign offer = offer_valid;
  assign index = pop_late ? entry[1] : entry[0];

endmodule
