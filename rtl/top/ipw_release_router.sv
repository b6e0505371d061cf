// Release router. It takes a pair of releases a cycle, either descriptors of
// a closed packet or a pair from the queue manager, taking turns when both
// wait, and launches it to all banks once every bank that must count it has
// reported space. Two releases of one chain go as a single merged one.
module ipw_release_router
  import ipw_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ready_clear_n,
  input  logic ready_enable,

  input  logic [1:0] qm_rel_valid,
  output logic qm_rel_ready,
  input  logic [2*HEAD_PTR_W-1:0] qm_rel_head,
  input  logic [2*BODY_PTR_W-1:0] qm_rel_chain,
  input  logic [1:0] qm_rel_nobody,

  input  logic [1:0] closed_valid,
  input  logic [1:0][HEAD_PTR_W-1:0] closed_head,
  input  logic [1:0][BODY_PTR_W-1:0] closed_chain,
  input  logic [1:0] closed_nobody,
  output logic closed_take,

  input  logic [NUM_BANKS-1:0] rel_space,

  output logic [1:0] rel_valid,
  output logic [2*HEAD_PTR_W-1:0] rel_head,
  output logic [2*BODY_PTR_W-1:0] rel_chain,
  output logic [1:0] rel_nobody,
  output logic rel_merge,

  output logic empty
);

  localparam int PAIR_W = 2 + 2 * HEAD_PTR_W + 2 * BODY_PTR_W + 2;

  logic [NUM_BANKS-1:0] space;
  logic port_valid;
  logic [PAIR_W-1:0] port_pair;
  logic port_take;

  logic use_closed;
  logic closed_turn;
  logic [1:0] pick_valid;
  logic [1:0][HEAD_PTR_W-1:0] pick_head;
  logic [1:0][BODY_PTR_W-1:0] pick_chain;
  logic [1:0] pick_nobody;
  logic [1:0] space_ok;
  logic launch;

  // space reports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space <= '0;
    end else begin
      space <= rel_space;
    end
  end

  // queue manager port
  ipw_skid_buffer #(
    .WIDTH(PAIR_W)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .ready_clear_n(ready_clear_n),
    .enable(ready_enable),
    .in_valid(|qm_rel_valid),
    .in_data({qm_rel_valid, qm_rel_head, qm_rel_chain, qm_rel_nobody}),
    .in_ready(qm_rel_ready),
    .out_valid(port_valid),
    .out_data(port_pair),
    .out_take(port_take),
    .empty(empty)
  );

  // pick a pair: the two sources take turns while both wait, so that
  // neither waits without bound. The turn changes only at a launch.
  assign use_closed = closed_valid[0] && (closed_turn || !port_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_turn <= 1'b1;
    end else if (launch) begin
      closed_turn <= !use_closed;
    end
  end

  always_comb begin
    if (use_closed) begin
      pick_valid = closed_valid;
      pick_head = closed_head;
      pick_chain = closed_chain;
      pick_nobody = closed_nobody;
    end else begin
      {pick_valid, pick_head, pick_chain, pick_nobody} = port_pair;
      pick_valid = pick_valid & {2{port_valid}};
    end
  end

  // space check
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [BANK_W-1:0] bank;
      bank = pick_chain[l][BODY_PTR_W-1 -: BANK_W];
      space_ok[l] = !pick_valid[l] || pick_nobody[l] || (int'(bank) >= NUM_BANKS) || space[bank];
    end
  end

  assign launch = (pick_valid != '0) && (space_ok == 2'b11);
  assign closed_take = use_closed && launch;
  assign port_take = !use_closed && launch;

  // launch registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= '0;
    end else begin
      rel_valid <= launch ? pick_valid : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    rel_head <= {pick_head[1], pick_head[0]};
    rel_chain <= {pick_chain[1], pick_chain[0]};
    rel_nobody <= pick_nobody;
    rel_merge <= (pick_valid == 2'b11) && (pick_nobody == 2'b00) && (pick_chain[0] == pick_chain[1]);
  end

endmodule
