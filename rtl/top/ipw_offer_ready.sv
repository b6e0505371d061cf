// The scheduler's copy of one offer queue's valid bits. It takes the same
// offers and pops as the queue, but a pop at once, so its first bit is the
// queue's head valid as the queue would have it without the pop register.
// It stands beside the scheduler, which then decides from its own flops.
module ipw_offer_ready #(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic offer,
  input  logic pop,
  output logic ready
);

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] kept_valid;
  logic [DEPTH-1:0] fill_here;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == DEPTH - 1) begin
        kept_valid[i] = valid[i] && !pop;
      end else begin
        kept_valid[i] = pop ? valid[i+1] : valid[i];
      end
    end
    fill_here[0] = offer && !kept_valid[0];
    for (int i = 1; i < DEPTH; i++) begin
      fill_here[i] = offer && !kept_valid[i] && kept_valid[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= kept_valid | fill_here;
    end
  end

  assign ready = valid[0];

endmodule
