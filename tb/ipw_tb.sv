// Self-checking testbench of ipw_top; +test=NAME picks the run.
`timescale 1ns/1ps

module ipw_tb;

  import ipw_model::*;

  localparam int NUM_BANKS = 8;
  localparam int SCAN_W = 2 * NUM_BANKS + 4;
  localparam int LATENCY = 6;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_DROP_EMPTY = 12'h010;
  localparam logic [11:0] REG_DROP_ORPHAN = 12'h014;
  localparam logic [11:0] REG_DROP_TRUNC = 12'h018;
  localparam logic [11:0] REG_DROP_RELEASE = 12'h01C;
  localparam logic [11:0] REG_BAD_POINTER = 12'h020;
  localparam logic [11:0] REG_FREE = 12'h040;
  localparam logic [11:0] REG_REWRITE = 12'h100;
  localparam logic [31:0] ID_VALUE = {16'h4950, 8'd1, 8'(NUM_BANKS)};
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // design
  logic clk;
  logic rst_n;
  logic scan_en;
  logic [SCAN_W-1:0] scan_in;
  wire [SCAN_W-1:0] scan_out;

  logic in_valid;
  wire in_ready;
  logic [255:0] in_data;
  logic in_sop;
  logic in_eop;
  logic [13:0] in_bytes;
  logic [31:0] in_dest;

  logic eg_req_valid;
  wire eg_req_ready;
  logic [11:0] eg_req_ptr;
  wire eg_rsp_valid;
  wire [255:0] eg_rsp_data;
  wire [10:0] eg_rsp_next;
  wire eg_rsp_last;

  wire [1:0] qm_desc_valid;
  logic qm_desc_ready;
  wire [9:0] qm_desc_dest;
  wire [17:0] qm_desc_head;
  wire [21:0] qm_desc_chain;
  wire [1:0] qm_desc_nobody;
  wire [27:0] qm_desc_bytes;
  logic [1:0] qm_rel_valid;
  wire qm_rel_ready;
  logic [17:0] qm_rel_head;
  logic [21:0] qm_rel_chain;
  logic [1:0] qm_rel_nobody;

  wire s_axi_aclk;
  logic s_axi_aresetn;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  wire s_axi_bvalid;
  logic s_axi_bready;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr;
  wire s_axi_rvalid;
  logic s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  ipw_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_sop(in_sop),
    .in_eop(in_eop),
    .in_bytes(in_bytes),
    .in_dest(in_dest),
    .eg_req_valid(eg_req_valid),
    .eg_req_ready(eg_req_ready),
    .eg_req_ptr(eg_req_ptr),
    .eg_rsp_valid(eg_rsp_valid),
    .eg_rsp_data(eg_rsp_data),
    .eg_rsp_next(eg_rsp_next),
    .eg_rsp_last(eg_rsp_last),
    .qm_desc_valid(qm_desc_valid),
    .qm_desc_ready(qm_desc_ready),
    .qm_desc_dest(qm_desc_dest),
    .qm_desc_head(qm_desc_head),
    .qm_desc_chain(qm_desc_chain),
    .qm_desc_nobody(qm_desc_nobody),
    .qm_desc_bytes(qm_desc_bytes),
    .qm_rel_valid(qm_rel_valid),
    .qm_rel_ready(qm_rel_ready),
    .qm_rel_head(qm_rel_head),
    .qm_rel_chain(qm_rel_chain),
    .qm_rel_nobody(qm_rel_nobody),
    .s_axi_aclk(s_axi_aclk),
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
    .s_axi_rresp(s_axi_rresp)
  );

  // bench state
  typedef enum int {
    READ_HEAD,
    READ_BODY,
    READ_BAD
  } read_kind_e;

  typedef enum int {
    PAIR_SAME_CHAIN,
    PAIR_ANY,
    PAIR_LANE0,
    PAIR_LANE1
  } pairing_e;

  typedef enum int {
    READY_RANDOM,
    READY_ALTERNATE,
    READY_ALTERNATE_INVERTED
  } ready_mode_e;

  typedef struct {
    logic [255:0] data;
    bit sop;
    bit eop;
    int bytes;
    logic [31:0] dest;
    int tag;
    policy_e policy;
    int pause;
  } cell_t;

  typedef struct {
    logic [8:0] head;
    logic [10:0] chain;
    bit nobody;
    bit counted;
  } raw_release_t;

  class eg_walk;
    ipw_packet packet;
    int k;
    bit waiting;
    int outstanding;
  endclass

  class eg_request;
    read_kind_e kind;
    logic [11:0] ptr;
    ipw_packet packet;
    ipw_copy copy;
    int k;
    eg_walk walk;
    int tick;
  endclass

  string test_name;
  int seed;
  real period_ns;
  ipw_random rng;
  ipw_model model;

  int tick;
  int tick_limit;
  bit started;
  bit failed;

  // reset tracking
  bit rst_n_sampled;
  bit in_core_reset;
  int reset_edge_tick;
  int reset_release_tick;
  int ready_tick;
  int resets_seen;
  int power_up_ticks;
  int scheduled_reset_tick;
  int scheduled_reset_ticks;

  // ingress
  cell_t in_queue[$];
  bit in_holding;
  int in_gap_percent;
  bit auto_traffic;
  int auto_body_max;
  int auto_large_percent;
  int auto_large_max;
  int auto_dest_min;
  int auto_dest_max;
  logic [31:0] auto_dest_mask;
  logic [31:0] auto_dest_force;
  bit auto_pace_heads;
  policy_e auto_policy;
  int accepted_cells;
  int first_accept_tick;
  bit expect_in_closed;
  int in_closed_from;

  // throughput window
  bit measuring;
  int measure_start;
  int measure_end;
  int measure_ticks;
  longint measure_hold;
  int measure_packets;
  int measure_last_hold;
  int measure_starved;

  // headers taken at the ingress, for the rate runs
  bit record_headers;
  int header_ticks[$];
  int header_holds[$];

  // queue manager
  ready_mode_e desc_ready_mode;
  int desc_ready_percent;
  bit desc_held;
  logic [1:0] held_valid;
  logic [9:0] held_dest;
  logic [17:0] held_head;
  logic [21:0] held_chain;
  logic [1:0] held_nobody;
  logic [27:0] held_bytes;
  int desc_pairs_taken;
  int desc_both_taken;
  int desc_held_cycles;
  int desc_both_held;
  int release_delay_min;
  int release_delay_max;
  pairing_e pairing;
  ipw_copy qm_copies[$];
  raw_release_t raw_releases[$];
  ipw_copy rel_lane[2];
  bit rel_lane_raw[2];
  bit rel_holding;
  int releases_taken;
  int first_release_tick;
  int rel_offer_tick;
  int rel_longest_wait;

  // egress
  eg_request eg_manual[$];
  eg_request eg_outstanding[$];
  eg_walk eg_walks[$];
  eg_request eg_presented;
  int eg_percent;
  int eg_walk_limit;
  int eg_walk_weight;
  int eg_head_weight;
  int eg_cell_weight;
  int eg_target_bank;
  bit eg_exact_latency;
  int eg_max_latency;
  int eg_responses;
  int first_request_tick;

  // AXI4-Lite master
  int axi_edges = 0;
  int axi_edges_seen;
  int axi_edges_since_reset;
  bit axi_busy;
  bit axi_write;
  logic [11:0] axi_addr;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  bit axi_aw_done;
  bit axi_w_done;
  bit axi_ar_done;
  bit axi_lost;
  logic [31:0] axi_rdata;
  logic [1:0] axi_resp;
  int axi_wait;
  int axi_accept_edge;
  int axi_ready_percent;
  bit axi_reset_on_accept;
  int axi_reset_request;
  int axi_reset_left;
  bit aresetn_sampled;
  logic [31:0] axi_staging;
  logic axi_prev_awready;
  logic axi_prev_wready;
  logic axi_prev_arready;
  logic axi_prev_bvalid;
  logic axi_prev_rvalid;
  logic [1:0] axi_prev_bresp;
  logic [1:0] axi_prev_rresp;
  logic [31:0] axi_prev_rdata;

  always @(posedge s_axi_aclk) begin
    axi_edges <= axi_edges + 1;
  end

  // clock and end of run
  initial begin
    real high_ns;
    clk = 1'b0;
    wait (started);
    high_ns = period_ns / 2.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  function automatic void fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL %s (test %s, tick %0d, %0t)", reason, test_name, tick, $time);
    end
    failed = 1;
    $finish;
  endfunction

  function automatic void expect_ok(string error);
    if (error != "") begin
      fail(error);
    end
  endfunction

  // Every cycle's work runs once, on the falling edge of clk: outputs seen there
  // are what the next rising edge samples, and inputs set there hold over it.
  // The run's own thread resumes after it through cycle_done. Keep step()
  // small, because Verilator inlines it at every call.
  event cycle_done;

  always @(negedge clk) begin
    if (started) begin
      cycle_work();
      ->cycle_done;
    end
  end

  task automatic step();
    @(cycle_done);
  endtask

  function automatic void cycle_work();
    bit axi_edge;
    tick++;
    if (tick > tick_limit) begin
      fail($sformatf("watchdog after %0d cycles", tick_limit));
    end

    // what the edge just passed has sampled
    rst_n_sampled = rst_n;
    axi_edge = axi_edges != axi_edges_seen;
    axi_edges_seen = axi_edges;
    if (axi_edge) begin
      aresetn_sampled = s_axi_aresetn;
      axi_edges_since_reset++;
    end

    if (scheduled_reset_tick == tick) begin
      rst_n = 1'b0;
    end else if (scheduled_reset_tick >= 0 && tick == scheduled_reset_tick + scheduled_reset_ticks) begin
      rst_n = 1'b1;
      scheduled_reset_tick = -1;
    end

    watch_reset();
    axi_handshake_timing(axi_edge);
    egress_responses();
    queue_manager();
    ingress_driver();
    egress_requests();
    if (axi_edge) begin
      axi_step();
    end
    axi_capture();
  endfunction

  // The AXI4-Lite readies and response valids may change only at an edge
  // where s_axi_aclk rises, or at the edge that samples rst_n low and stops
  // it. The top's constraints time the port-enable flop behind them over a
  // whole s_axi_aclk cycle, and this check holds the design to that.
  logic [4:0] axi_handshake_seen;

  function automatic void axi_handshake_timing(bit axi_edge);
    logic [4:0] handshake;
    handshake = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
    if (tick > 1 && handshake !== axi_handshake_seen && !axi_edge && rst_n_sampled) begin
      fail($sformatf("AXI4-Lite handshake outputs changed from %b to %b between s_axi_aclk edges",
                     axi_handshake_seen, handshake));
    end
    axi_handshake_seen = handshake;
  endfunction

  task automatic wait_ticks(int count);
    repeat (count) begin
      step();
    end
  endtask

  // resets
  function automatic void flush_bench();
    model.reset();
    in_queue.delete();
    in_holding = 0;
    qm_copies.delete();
    raw_releases.delete();
    rel_holding = 0;
    desc_held = 0;
    eg_manual.delete();
    eg_outstanding.delete();
    eg_walks.delete();
    eg_presented = null;
    measuring = 0;
    expect_in_closed = 0;
  endfunction

  function automatic bit axi_outputs_low();
    return s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0 &&
           s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0;
  endfunction

  function automatic void watch_reset();
    bit judge;
    judge = tick > power_up_ticks;

    if (!rst_n_sampled) begin
      if (!in_core_reset) begin
        in_core_reset = 1;
        reset_edge_tick = tick;
        resets_seen++;
        flush_bench();
        axi_core_reset();
      end
      axi_edges_since_reset = 0;
      reset_release_tick = -1;
      if (judge && (in_ready !== 1'b0 || eg_req_ready !== 1'b0 || qm_rel_ready !== 1'b0)) begin
        fail($sformatf("ready high during core reset (in %b eg %b rel %b)", in_ready, eg_req_ready, qm_rel_ready));
      end
    end else if (in_core_reset) begin
      if (reset_release_tick < 0) begin
        reset_release_tick = tick;
      end
      if (in_ready === 1'b1 && eg_req_ready === 1'b1 && qm_rel_ready === 1'b1) begin
        in_core_reset = 0;
        ready_tick = tick;
      end else if (tick - reset_release_tick >= 8) begin
        fail($sformatf("readies still low 8 cycles after reset (in %b eg %b rel %b)", in_ready, eg_req_ready,
                       qm_rel_ready));
      end
    end

    if (in_core_reset && judge) begin
      if (qm_desc_valid !== 2'b00) begin
        fail("descriptor presented during core reset");
      end
      if (eg_rsp_valid !== 1'b0) begin
        fail("egress response presented during core reset");
      end
    end

    // AXI4-Lite side held until the third s_axi_aclk edge after the clock resumes
    if (judge && (!rst_n_sampled || axi_edges_since_reset < 2 || !aresetn_sampled) && !axi_outputs_low()) begin
      fail($sformatf("AXI4-Lite ready or valid high in reset (aw %b w %b ar %b b %b r %b, %0d edges)",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                     axi_edges_since_reset));
    end
  endfunction

  task automatic wait_ready();
    step();
    while (in_core_reset) begin
      step();
    end
  endtask

  // ingress
  function automatic int bytes_for(int body_cells);
    if (body_cells == 0) begin
      return rng.range(1, 32);
    end
    return rng.range(body_cells * 32 + 1, body_cells * 32 + 32);
  endfunction

  // Queues one packet. eop_at is the body cell that carries in_eop (0 is the
  // header, -1 none); sent is how many body cells go out.
  function automatic void send_packet(int bytes, logic [31:0] dest, policy_e policy = POLICY_DELAY, int tag = 0,
                                      int sent = -1, int eop_at = -2, int pause_at = -1, int pause = 0);
    cell_t entry;
    int body_cells;
    body_cells = (bytes == 0) ? 0 : ipw_model::cells_of(bytes);
    if (sent < 0) begin
      sent = body_cells;
    end
    if (eop_at == -2) begin
      eop_at = sent;
    end
    for (int k = 0; k <= sent; k++) begin
      entry.data = rng.cell_data();
      entry.sop = (k == 0);
      entry.eop = (k == eop_at);
      entry.bytes = (k == 0) ? bytes : rng.range(0, 16383);
      entry.dest = (k == 0) ? dest : 32'(rng.next());
      entry.tag = tag;
      entry.policy = policy;
      entry.pause = (k == pause_at) ? pause : 0;
      in_queue.push_back(entry);
    end
  endfunction

  function automatic void send_orphans(int count, bit last_eop = 0);
    cell_t entry;
    for (int i = 0; i < count; i++) begin
      entry.data = rng.cell_data();
      entry.sop = 0;
      entry.eop = last_eop && (i == count - 1);
      entry.bytes = rng.range(0, 16383);
      entry.dest = 32'(rng.next());
      entry.tag = 0;
      entry.policy = POLICY_DELAY;
      entry.pause = 0;
      in_queue.push_back(entry);
    end
  endfunction

  function automatic void auto_packet();
    int body_cells;
    int dest_count;
    logic [31:0] dest;
    if (rng.chance(auto_large_percent)) begin
      body_cells = rng.range(auto_body_max + 1, auto_large_max);
    end else begin
      body_cells = rng.range(0, auto_body_max);
    end
    dest_count = rng.range(auto_dest_min, auto_dest_max);
    do begin
      dest = rng.dest_set(dest_count) | auto_dest_force;
    end while ((dest & ~auto_dest_mask) != '0);
    dest_count = $countones(dest);
    send_packet(bytes_for(body_cells), dest, auto_policy);
    if (auto_pace_heads) begin
      in_queue[$ - body_cells].pause = dest_count + rng.range(0, 4);
    end
  endfunction

  function automatic void ingress_driver();
    cell_t entry;
    bit header;

    if (!in_holding) begin
      if (in_queue.size() < 2 && auto_traffic) begin
        auto_packet();
      end
      if (in_queue.size() > 0) begin
        if (in_queue[0].pause > 0) begin
          in_queue[0].pause--;
        end else if (!rng.chance(in_gap_percent)) begin
          in_holding = 1;
        end
      end
    end

    if (in_holding) begin
      entry = in_queue[0];
      in_valid = 1'b1;
      in_data = entry.data;
      in_sop = entry.sop;
      in_eop = entry.eop;
      in_bytes = 14'(entry.bytes);
      in_dest = entry.dest;
    end else begin
      in_valid = 1'b0;
      in_data = rng.cell_data();
      in_sop = rng.next() % 2 == 0;
      in_eop = rng.next() % 2 == 0;
      in_bytes = 14'(rng.next());
      in_dest = 32'(rng.next());
    end

    if (measuring && !in_holding) begin
      measure_starved++;
    end
    if (expect_in_closed && tick >= in_closed_from && in_ready === 1'b1) begin
      fail("in_ready high with ingress disabled in CTRL");
    end
    if (!(in_holding && in_ready === 1'b1 && rst_n)) begin
      return;
    end

    // the cell is taken at the next edge
    header = entry.sop;
    if (accepted_cells == 0) begin
      first_accept_tick = tick;
    end
    accepted_cells++;
    if (header) begin
      measure_header(entry);
      if (record_headers) begin
        header_ticks.push_back(tick);
        header_holds.push_back(hold_of_cell(entry));
      end
    end
    model.next_tag = entry.tag;
    model.next_policy = entry.policy;
    void'(model.ingress(entry.data, entry.sop, entry.eop, entry.bytes, entry.dest, tick));
    void'(in_queue.pop_front());
    in_holding = 0;
  endfunction

  // Cycles that a packet holds the ingress, from its header
  function automatic int hold_of_cell(cell_t entry);
    if (entry.bytes == 0 || entry.dest == '0) begin
      return 1;
    end
    return ipw_model::hold_of(ipw_model::cells_of(entry.bytes), $countones(entry.dest));
  endfunction

  function automatic void measure_header(cell_t entry);
    int hold;
    if (!measuring) begin
      return;
    end
    hold = hold_of_cell(entry);
    if (measure_start < 0) begin
      measure_start = tick;
    end else begin
      measure_hold += measure_last_hold;
      measure_packets++;
      measure_end = tick;
      if (tick - measure_start >= measure_ticks) begin
        measuring = 0;
      end
    end
    measure_last_hold = hold;
  endfunction

  // queue manager
  function automatic void take_descriptor(int lane);
    ipw_copy copy;
    ipw_packet packet;
    string error;
    int dest;
    logic [8:0] head;
    logic [10:0] chain;
    bit nobody;
    int bytes;
    dest = int'(qm_desc_dest[lane*5 +: 5]);
    head = qm_desc_head[lane*9 +: 9];
    chain = qm_desc_chain[lane*11 +: 11];
    nobody = qm_desc_nobody[lane];
    bytes = int'(qm_desc_bytes[lane*14 +: 14]);

    // the same descriptor again while its copy is still held
    if (model.head_owner.exists(int'(head))) begin
      copy = model.head_owner[int'(head)];
      if (repeats(copy, dest, chain, nobody, bytes)) begin
        fail($sformatf("descriptor of packet %0d copy %0d (dest %0d, head 0x%03h) taken again, first at tick %0d",
                       copy.packet.id, copy.index, dest, head, copy.desc_cycle));
      end
    end

    error = model.descriptor(dest, head, chain, nobody, bytes, tick, copy);
    expect_ok(error);
    if (copy == null) begin
      return;
    end
    packet = copy.packet;
    if (tick <= packet.last_cycle) begin
      fail($sformatf("descriptor of packet %0d before its last cell", packet.id));
    end
    case (packet.policy)
      POLICY_DELAY: begin
        if (packet.release_base == NEVER) begin
          packet.release_base = tick + rng.range(release_delay_min, release_delay_max);
        end
        copy.due = packet.release_base + rng.range(0, 3);
      end
      POLICY_AT_ONCE: copy.due = tick;
      default: copy.due = NEVER;
    endcase
    qm_copies.push_back(copy);
    if (packet.policy == POLICY_VERIFY && packet.descriptors == packet.dest_count) begin
      verify_packet(packet);
    end
  endfunction

  function automatic bit repeats(ipw_copy copy, int dest, logic [10:0] chain, bit nobody, int bytes);
    ipw_packet packet;
    packet = copy.packet;
    if (copy.dest != dest || packet.bytes != bytes || packet.nobody() != nobody) begin
      return 0;
    end
    return nobody ? chain == '0 : chain == packet.chain;
  endfunction

  // A pair that was not taken is presented again as it was, because
  // qm_desc_ready only enables the output registers (Assisi-IPW
  // specification, Descriptors). We judge the valids and the fields of the
  // valid lanes.
  function automatic void check_held_pair();
    if (!desc_held || !rst_n_sampled || in_core_reset) begin
      return;
    end
    if (qm_desc_valid !== held_valid) begin
      fail($sformatf("held descriptor pair changed its valids from %b to %b", held_valid, qm_desc_valid));
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (held_valid[lane] && {qm_desc_dest[lane*5 +: 5], qm_desc_head[lane*9 +: 9], qm_desc_chain[lane*11 +: 11],
                               qm_desc_nobody[lane], qm_desc_bytes[lane*14 +: 14]} !==
                              {held_dest[lane*5 +: 5], held_head[lane*9 +: 9], held_chain[lane*11 +: 11],
                               held_nobody[lane], held_bytes[lane*14 +: 14]}) begin
        fail($sformatf("held descriptor lane %0d changed from dest %0d head 0x%03h to dest %0d head 0x%03h",
                       lane, held_dest[lane*5 +: 5], held_head[lane*9 +: 9], qm_desc_dest[lane*5 +: 5],
                       qm_desc_head[lane*9 +: 9]));
      end
    end
  endfunction

  function automatic void note_pair();
    desc_held = 0;
    if (in_core_reset || !rst_n || qm_desc_valid[0] !== 1'b1) begin
      return;
    end
    if (qm_desc_ready) begin
      desc_pairs_taken++;
      if (qm_desc_valid[1] === 1'b1) begin
        desc_both_taken++;
      end
      return;
    end
    desc_held = 1;
    desc_held_cycles++;
    if (qm_desc_valid[1] === 1'b1) begin
      desc_both_held++;
    end
    held_valid = qm_desc_valid;
    held_dest = qm_desc_dest;
    held_head = qm_desc_head;
    held_chain = qm_desc_chain;
    held_nobody = qm_desc_nobody;
    held_bytes = qm_desc_bytes;
  endfunction

  // A packet's last copy stays while egress still reads the packet, because
  // its release frees the cells under the reads.
  function automatic bit releasable(ipw_copy copy);
    ipw_packet packet;
    packet = copy.packet;
    if (copy.state != COPY_HELD || copy.due > tick || copy.pins > 0) begin
      return 0;
    end
    return packet.held_copies > 1 || packet.pins == 0;
  endfunction

  // Up to two copies a cycle. PAIR_SAME_CHAIN puts a second copy of the same
  // packet on lane 1 when one is due, so that the block merges them.
  function automatic void choose_releases();
    int first;
    int second;
    int other;
    ipw_packet packet;
    first = -1;
    second = -1;
    other = -1;
    foreach (qm_copies[i]) begin
      if (releasable(qm_copies[i])) begin
        if (first < 0) begin
          first = i;
          packet = qm_copies[i].packet;
          if (pairing == PAIR_LANE0 || pairing == PAIR_LANE1) begin
            break;
          end
        end else if (qm_copies[i].packet == packet) begin
          if (packet.held_copies > 2 || packet.pins == 0) begin
            second = i;
            break;
          end
        end else if (other < 0) begin
          other = i;
          if (pairing == PAIR_ANY) begin
            break;
          end
        end
      end
    end
    if (second < 0) begin
      second = other;
    end

    rel_lane[0] = null;
    rel_lane[1] = null;
    rel_lane_raw[0] = 0;
    rel_lane_raw[1] = 0;
    if (first < 0) begin
      return;
    end
    if (pairing == PAIR_LANE1 || (pairing != PAIR_LANE0 && second < 0 && rng.chance(25))) begin
      rel_lane[1] = qm_copies[first];
    end else begin
      rel_lane[0] = qm_copies[first];
      if (second >= 0) begin
        rel_lane[1] = qm_copies[second];
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (rel_lane[lane] != null) begin
        rel_lane[lane].state = COPY_RELEASING;
        rel_lane[lane].packet.held_copies--;
      end
    end
    if (second > first) begin
      qm_copies.delete(second);
      qm_copies.delete(first);
    end else if (second >= 0) begin
      qm_copies.delete(first);
      qm_copies.delete(second);
    end else begin
      qm_copies.delete(first);
    end
    rel_holding = 1;
  endfunction

  function automatic void queue_manager();
    check_held_pair();
    case (desc_ready_mode)
      READY_ALTERNATE: qm_desc_ready = tick % 2 == 0;
      READY_ALTERNATE_INVERTED: qm_desc_ready = tick % 2 == 1;
      default: qm_desc_ready = rng.chance(desc_ready_percent);
    endcase
    if (!in_core_reset && qm_desc_valid == 2'b10) begin
      fail("descriptor lane 1 valid without lane 0");
    end
    note_pair();
    if (qm_desc_ready && rst_n && !in_core_reset) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (qm_desc_valid[lane]) begin
          take_descriptor(lane);
        end
      end
    end

    // releases
    if (!rel_holding) begin
      rel_offer_tick = tick;
      if (raw_releases.size() > 0) begin
        qm_rel_valid = 2'b01;
        qm_rel_head = {9'(rng.next()), raw_releases[0].head};
        qm_rel_chain = {11'(rng.next()), raw_releases[0].chain};
        qm_rel_nobody = {1'(rng.next()), raw_releases[0].nobody};
        rel_lane_raw[0] = 1;
        rel_lane_raw[1] = 0;
        rel_lane[0] = null;
        rel_lane[1] = null;
        rel_holding = 1;
      end else begin
        choose_releases();
      end
    end
    if (rel_holding && !rel_lane_raw[0]) begin
      for (int lane = 0; lane < 2; lane++) begin
        qm_rel_valid[lane] = rel_lane[lane] != null;
        if (rel_lane[lane] != null) begin
          qm_rel_head[lane*9 +: 9] = rel_lane[lane].head;
          qm_rel_chain[lane*11 +: 11] = rel_lane[lane].packet.nobody() ? 11'd0 : rel_lane[lane].packet.chain;
          qm_rel_nobody[lane] = rel_lane[lane].packet.nobody();
        end else begin
          qm_rel_head[lane*9 +: 9] = 9'(rng.next());
          qm_rel_chain[lane*11 +: 11] = 11'(rng.next());
          qm_rel_nobody[lane] = 1'(rng.next());
        end
      end
    end else if (!rel_holding) begin
      qm_rel_valid = 2'b00;
      qm_rel_head = 18'(rng.next());
      qm_rel_chain = 22'(rng.next());
      qm_rel_nobody = 2'(rng.next());
    end

    if (!(rel_holding && qm_rel_ready === 1'b1 && rst_n)) begin
      return;
    end
    if (releases_taken == 0) begin
      first_release_tick = tick;
    end
    if (tick - rel_offer_tick > rel_longest_wait) begin
      rel_longest_wait = tick - rel_offer_tick;
    end
    if (rel_lane_raw[0]) begin
      if (raw_releases[0].counted) begin
        model.drop_release = ipw_model::saturate(model.drop_release + 1);
      end
      void'(raw_releases.pop_front());
      releases_taken++;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (rel_lane[lane] != null) begin
        model.released(rel_lane[lane], tick);
        releases_taken++;
      end
    end
    rel_holding = 0;
    rel_lane_raw[0] = 0;
  endfunction

  // Release every copy of a packet from now on.
  function automatic void release_packet(ipw_packet packet);
    foreach (packet.copies[i]) begin
      if (packet.copies[i].state == COPY_HELD) begin
        packet.copies[i].due = tick;
      end
    end
  endfunction

  function automatic void release_all();
    foreach (qm_copies[i]) begin
      qm_copies[i].due = tick;
    end
  endfunction

  // A release of no copy that the block holds. Unless it has the no-body flag,
  // its chain names no chain's first cell and it must be dropped and counted.
  function automatic void send_raw_release(logic [8:0] head, logic [10:0] chain, bit nobody);
    raw_release_t release_entry;
    release_entry.head = head;
    release_entry.chain = chain;
    release_entry.nobody = nobody;
    release_entry.counted = !nobody;
    raw_releases.push_back(release_entry);
  endfunction

  // egress
  function automatic logic [11:0] head_read_ptr(logic [8:0] head);
    return {1'b1, head[8:6], 2'b00, head[5:0]};
  endfunction

  function automatic eg_request body_request(ipw_packet packet, int k, eg_walk walk);
    eg_request request;
    request = new();
    request.kind = READ_BODY;
    request.packet = packet;
    request.k = k;
    request.walk = walk;
    request.ptr = {1'b0, packet.cell_ptr[k]};
    packet.pins++;
    return request;
  endfunction

  function automatic eg_request head_request(ipw_copy copy);
    eg_request request;
    request = new();
    request.kind = READ_HEAD;
    request.copy = copy;
    request.packet = copy.packet;
    request.ptr = head_read_ptr(copy.head);
    copy.pins++;
    return request;
  endfunction

  function automatic void read_bad(logic [11:0] ptr);
    eg_request request;
    request = new();
    request.kind = READ_BAD;
    request.ptr = ptr;
    eg_manual.push_back(request);
  endfunction

  function automatic eg_walk start_walk(ipw_packet packet);
    eg_walk walk;
    walk = new();
    walk.packet = packet;
    walk.k = 0;
    walk.waiting = 0;
    walk.outstanding = 0;
    packet.pins++;
    eg_walks.push_back(walk);
    return walk;
  endfunction

  function automatic void read_heads(ipw_packet packet);
    foreach (packet.copies[i]) begin
      if (packet.copies[i].state == COPY_HELD) begin
        eg_manual.push_back(head_request(packet.copies[i]));
      end
    end
  endfunction

  // Read every cell and head copy of a packet, then let its copies go.
  function automatic void verify_packet(ipw_packet packet);
    packet.verifying = 1;
    read_heads(packet);
    if (!packet.nobody()) begin
      void'(start_walk(packet));
    end
  endfunction

  function automatic void verify_done(ipw_packet packet);
    bit busy;
    if (!packet.verifying) begin
      return;
    end
    busy = 0;
    foreach (packet.copies[i]) begin
      if (packet.copies[i].pins > 0) begin
        busy = 1;
      end
    end
    if (!busy && packet.pins == 0) begin
      packet.verifying = 0;
      if (packet.policy == POLICY_VERIFY) begin
        release_packet(packet);
      end
    end
  endfunction

  function automatic bit readable(ipw_packet packet);
    return packet.held_copies > 0 && !packet.dead();
  endfunction

  function automatic eg_request next_walk_request();
    eg_walk walk;
    eg_request request;
    foreach (eg_walks[i]) begin
      walk = eg_walks[i];
      if (!walk.waiting && walk.k < walk.packet.body_cells && walk.packet.cell_ptr.exists(walk.k)) begin
        request = body_request(walk.packet, walk.k, walk);
        walk.outstanding++;
        walk.k++;
        walk.waiting = walk.k < walk.packet.body_cells && !walk.packet.cell_ptr.exists(walk.k);
        return request;
      end
    end
    return null;
  endfunction

  function automatic eg_request random_request();
    ipw_packet packet;
    ipw_copy copy;
    int choice;
    int k;
    int keys[$];
    if (model.live.size() == 0) begin
      return null;
    end
    choice = rng.range(1, eg_walk_weight + eg_head_weight + eg_cell_weight);
    packet = model.live[rng.range(0, model.live.size() - 1)];
    if (!readable(packet) || packet.verifying) begin
      return null;
    end

    if (choice <= eg_walk_weight) begin
      if (packet.nobody() || eg_walks.size() >= eg_walk_limit) begin
        return null;
      end
      void'(start_walk(packet));
      return next_walk_request();
    end

    if (choice <= eg_walk_weight + eg_head_weight) begin
      copy = packet.copies[rng.range(0, packet.copies.size() - 1)];
      if (copy.state != COPY_HELD || copy.due <= tick) begin
        return null;
      end
      return head_request(copy);
    end

    if (packet.nobody()) begin
      return null;
    end
    foreach (packet.cell_ptr[key]) begin
      if (eg_target_bank < 0 || int'(packet.cell_ptr[key][10:8]) == eg_target_bank) begin
        keys.push_back(key);
      end
    end
    if (keys.size() == 0) begin
      return null;
    end
    k = keys[rng.range(0, keys.size() - 1)];
    return body_request(packet, k, null);
  endfunction

  function automatic void egress_requests();
    if (eg_presented == null) begin
      if (eg_manual.size() > 0) begin
        eg_presented = eg_manual.pop_front();
      end else begin
        eg_presented = next_walk_request();
        if (eg_presented == null && rng.chance(eg_percent)) begin
          eg_presented = random_request();
        end
      end
    end

    eg_req_valid = eg_presented != null;
    eg_req_ptr = (eg_presented != null) ? eg_presented.ptr : 12'(rng.next());
    if (eg_presented != null && eg_req_ready === 1'b1 && rst_n) begin
      if (eg_responses == 0 && eg_outstanding.size() == 0) begin
        first_request_tick = tick;
      end
      eg_presented.tick = tick;
      if (eg_presented.kind == READ_BAD) begin
        model.bad_pointer = ipw_model::saturate(model.bad_pointer + 1);
      end
      eg_outstanding.push_back(eg_presented);
      eg_presented = null;
    end
  endfunction

  function automatic void egress_responses();
    eg_request request;
    int latency;
    string error;

    if (eg_outstanding.size() > 0 && tick - eg_outstanding[0].tick > 200) begin
      fail($sformatf("no response to the read of 0x%03h taken at tick %0d", eg_outstanding[0].ptr,
                     eg_outstanding[0].tick));
    end
    // A valid in core reset is judged by watch_reset. Before the first edge
    // that samples rst_n low, the outputs are whatever the flops powered up as.
    if (eg_rsp_valid !== 1'b1 || in_core_reset) begin
      return;
    end
    if (eg_outstanding.size() == 0) begin
      fail("egress response with no request outstanding");
    end

    request = eg_outstanding.pop_front();
    latency = tick - request.tick;
    if (latency < LATENCY || (eg_exact_latency && latency != LATENCY)) begin
      fail($sformatf("read of 0x%03h answered after %0d cycles", request.ptr, latency));
    end
    if (latency > eg_max_latency) begin
      eg_max_latency = latency;
    end
    eg_responses++;

    case (request.kind)
      READ_HEAD: begin
        error = model.check_head(request.copy, eg_rsp_data, eg_rsp_next, eg_rsp_last);
        request.copy.pins--;
      end
      READ_BODY: begin
        error = model.check_body(request.packet, request.k, request.ptr[10:0], eg_rsp_data, eg_rsp_next,
                                 eg_rsp_last);
        request.packet.pins--;
        if (request.walk != null) begin
          walk_response(request.walk, request.k);
        end
      end
      default: begin
        error = "";
        if (eg_rsp_data !== '0 || eg_rsp_next !== '0 || eg_rsp_last !== 1'b0) begin
          error = $sformatf("read of bad pointer 0x%03h gave data, next 0x%03h or last", request.ptr, eg_rsp_next);
        end
      end
    endcase
    expect_ok(error);
    if (request.packet != null) begin
      verify_done(request.packet);
    end
  endfunction

  function automatic void walk_response(eg_walk walk, int k);
    walk.outstanding--;
    if (walk.waiting && walk.k == k + 1) begin
      walk.waiting = 0;
    end
    if (walk.k == walk.packet.body_cells && walk.outstanding == 0) begin
      foreach (eg_walks[i]) begin
        if (eg_walks[i] == walk) begin
          eg_walks.delete(i);
          break;
        end
      end
      walk.packet.pins--;
    end
  endfunction

  // AXI4-Lite master. It acts once after every rising edge of s_axi_aclk. A
  // handshake at that edge is judged from the slave outputs seen one clk cycle
  // earlier, because those are what the slave presented when the edge came.

  function automatic void axi_capture();
    axi_prev_awready = s_axi_awready;
    axi_prev_wready = s_axi_wready;
    axi_prev_arready = s_axi_arready;
    axi_prev_bvalid = s_axi_bvalid;
    axi_prev_rvalid = s_axi_rvalid;
    axi_prev_bresp = s_axi_bresp;
    axi_prev_rresp = s_axi_rresp;
    axi_prev_rdata = s_axi_rdata;
  endfunction

  function automatic void axi_idle_outputs();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endfunction

  function automatic void axi_core_reset();
    if (axi_busy && (axi_ar_done || axi_aw_done || axi_w_done)) begin
      axi_busy = 0;
      axi_lost = 1;
      axi_idle_outputs();
    end
    axi_wait = 0;
  endfunction

  function automatic void axi_master_reset();
    axi_busy = 0;
    axi_lost = 1;
    axi_idle_outputs();
  endfunction

  function automatic void axi_commit();
    int dest;
    if (axi_wstrb != 4'hF) begin
      return;
    end
    if (axi_addr == REG_CTRL) begin
      if (axi_wdata[1]) begin
        model.drop_empty = 0;
        model.drop_orphan = 0;
        model.drop_trunc = 0;
        model.drop_release = 0;
        model.bad_pointer = 0;
      end
    end
    if (axi_addr >= REG_REWRITE && axi_addr < REG_REWRITE + 12'h100) begin
      dest = int'(axi_addr - REG_REWRITE) >> 3;
      if (axi_addr[2]) begin
        model.rewrite_commit(dest, {axi_wdata, axi_staging}, tick);
      end else begin
        axi_staging = axi_wdata;
      end
    end
  endfunction

  function automatic void axi_step();
    bit write_accepted;
    bit any_handshake;
    bit first_reset_edge;

    // The divider may still toggle at the edge that first samples rst_n low,
    // but no transfer may be taken there.
    first_reset_edge = !rst_n_sampled && reset_edge_tick == tick;
    if (!rst_n_sampled && !first_reset_edge && tick > power_up_ticks) begin
      fail("s_axi_aclk runs during core reset");
    end

    // handshakes at the edge just passed
    write_accepted = axi_aw_done && axi_w_done;
    any_handshake = 0;
    if (s_axi_bready && axi_prev_bvalid === 1'b1) begin
      if (!(axi_busy && axi_write && write_accepted)) begin
        fail("s_axi_bvalid with no write waiting");
      end
      axi_resp = axi_prev_bresp;
      axi_busy = 0;
      any_handshake = 1;
    end
    if (s_axi_rready && axi_prev_rvalid === 1'b1) begin
      if (!(axi_busy && !axi_write && axi_ar_done)) begin
        fail("s_axi_rvalid with no read waiting");
      end
      axi_rdata = axi_prev_rdata;
      axi_resp = axi_prev_rresp;
      axi_busy = 0;
      any_handshake = 1;
    end
    if (axi_busy && write_accepted && (axi_prev_awready === 1'b1 || axi_prev_wready === 1'b1)) begin
      fail("s_axi_awready or s_axi_wready high while a write waits for its response");
    end
    if (axi_busy && !axi_write && axi_ar_done && axi_prev_arready === 1'b1) begin
      fail("s_axi_arready high while a read waits for its data");
    end
    if (s_axi_awvalid && axi_prev_awready === 1'b1) begin
      axi_aw_done = 1;
      any_handshake = 1;
    end
    if (s_axi_wvalid && axi_prev_wready === 1'b1) begin
      axi_w_done = 1;
      any_handshake = 1;
    end
    if (s_axi_arvalid && axi_prev_arready === 1'b1) begin
      axi_ar_done = 1;
      any_handshake = 1;
    end
    if (any_handshake && !aresetn_sampled) begin
      fail("AXI4-Lite handshake while s_axi_aresetn is low");
    end
    if (any_handshake && !rst_n_sampled) begin
      fail("AXI4-Lite handshake at an edge that samples rst_n low");
    end
    if (axi_busy && axi_write && write_accepted && axi_ready_percent == 100 &&
        axi_edges_seen - axi_accept_edge > 2) begin
      fail($sformatf("no s_axi_bvalid two cycles after the write of 0x%03h was taken", axi_addr));
    end
    if (axi_busy && axi_write && !write_accepted && axi_aw_done && axi_w_done) begin
      axi_accept_edge = axi_edges_seen;
      axi_commit();
      if (axi_reset_on_accept) begin
        axi_reset_on_accept = 0;
        axi_reset_request = 3;
      end
    end

    if (axi_busy) begin
      axi_wait++;
      if (axi_wait > 40) begin
        fail($sformatf("AXI4-Lite %s of 0x%03h not finished", axi_write ? "write" : "read", axi_addr));
      end
    end

    // master reset
    if (axi_reset_request > 0) begin
      s_axi_aresetn = 1'b0;
      axi_reset_left = axi_reset_request;
      axi_reset_request = 0;
      axi_master_reset();
      return;
    end
    if (axi_reset_left > 0) begin
      axi_reset_left--;
      if (axi_reset_left == 0) begin
        s_axi_aresetn = 1'b1;
      end
      axi_idle_outputs();
      return;
    end

    // next cycle
    s_axi_awvalid = axi_busy && axi_write && !axi_aw_done;
    s_axi_wvalid = axi_busy && axi_write && !axi_w_done;
    s_axi_arvalid = axi_busy && !axi_write && !axi_ar_done;
    s_axi_bready = rng.chance(axi_ready_percent);
    s_axi_rready = rng.chance(axi_ready_percent);
    s_axi_awaddr = s_axi_awvalid ? axi_addr : 12'(rng.next());
    s_axi_wdata = s_axi_wvalid ? axi_wdata : 32'(rng.next());
    s_axi_wstrb = s_axi_wvalid ? axi_wstrb : 4'(rng.next());
    s_axi_araddr = s_axi_arvalid ? axi_addr : 12'(rng.next());
  endfunction

  function automatic void axi_start(bit write, logic [11:0] address, logic [31:0] data = '0,
                                    logic [3:0] strobe = 4'hF);
    if (axi_busy) begin
      fail("AXI4-Lite master started twice");
    end
    axi_busy = 1;
    axi_write = write;
    axi_addr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_aw_done = 0;
    axi_w_done = 0;
    axi_ar_done = 0;
    axi_lost = 0;
    axi_wait = 0;
  endfunction

  task automatic axi_finish();
    while (axi_busy) begin
      step();
    end
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    axi_start(0, address);
    axi_finish();
    if (axi_lost) begin
      fail($sformatf("AXI4-Lite read of 0x%03h lost", address));
    end
    data = axi_rdata;
    resp = axi_resp;
  endtask

  task automatic axi_write_reg(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                               logic [1:0] expected = OKAY);
    axi_start(1, address, data, strobe);
    axi_finish();
    if (axi_lost) begin
      fail($sformatf("AXI4-Lite write of 0x%03h lost", address));
    end
    if (axi_resp !== expected) begin
      fail($sformatf("write of 0x%03h gave response %0d, expected %0d", address, axi_resp, expected));
    end
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                            logic [1:0] expected_resp = OKAY);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== expected_resp) begin
      fail($sformatf("read of 0x%03h gave response %0d, expected %0d", address, resp, expected_resp));
    end
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, expected & mask));
    end
  endtask

  task automatic write_rewrite(int dest, logic [63:0] value);
    axi_write_reg(REG_REWRITE + 12'(dest * 8), value[31:0]);
    axi_write_reg(REG_REWRITE + 12'(dest * 8 + 4), value[63:32]);
  endtask

  task automatic check_counters();
    expect_reg(REG_DROP_EMPTY, 32'(model.drop_empty));
    expect_reg(REG_DROP_ORPHAN, 32'(model.drop_orphan));
    expect_reg(REG_DROP_TRUNC, 32'(model.drop_trunc));
    expect_reg(REG_DROP_RELEASE, 32'(model.drop_release));
    expect_reg(REG_BAD_POINTER, 32'(model.bad_pointer));
  endtask

  // FREE[b] against the model, once walks have had time to finish.
  task automatic check_free(int patience = 3000);
    int body[];
    int head[];
    logic [31:0] data;
    logic [1:0] resp;
    int start;
    string error;
    start = tick;
    forever begin
      if (!model.expected_free(body, head)) begin
        fail("free counts checked while a packet is still on its way");
      end
      error = "";
      for (int b = 0; b < NUM_BANKS && error == ""; b++) begin
        axi_read(REG_FREE + 12'(4 * b), data, resp);
        if (resp !== OKAY || int'(data[8:0]) != body[b] || int'(data[22:16]) != head[b] ||
            data[15:9] !== '0 || data[31:23] !== '0) begin
          error = $sformatf("FREE[%0d] reads 0x%08h (resp %0d), expected %0d body and %0d head", b, data, resp,
                            body[b], head[b]);
        end
      end
      if (error == "") begin
        return;
      end
      if (tick - start > patience) begin
        fail(error);
      end
      wait_ticks(40);
    end
  endtask

  // common steps of the runs
  function automatic void defaults();
    in_gap_percent = 0;
    auto_traffic = 0;
    auto_body_max = 15;
    auto_large_percent = 0;
    auto_large_max = 64;
    auto_dest_min = 1;
    auto_dest_max = 32;
    auto_dest_mask = '1;
    auto_dest_force = '0;
    auto_pace_heads = 0;
    auto_policy = POLICY_DELAY;
    desc_ready_mode = READY_RANDOM;
    desc_ready_percent = 100;
    release_delay_min = 10;
    release_delay_max = 100;
    pairing = PAIR_SAME_CHAIN;
    eg_percent = 0;
    eg_walk_limit = 4;
    eg_walk_weight = 1;
    eg_head_weight = 1;
    eg_cell_weight = 1;
    eg_target_bank = -1;
    eg_exact_latency = 0;
    axi_ready_percent = 100;
  endfunction

  task automatic start_run();
    logic [31:0] data;
    logic [1:0] resp;

    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    aresetn_sampled = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_data = '0;
    in_sop = 1'b0;
    in_eop = 1'b0;
    in_bytes = '0;
    in_dest = '0;
    eg_req_valid = 1'b0;
    eg_req_ptr = '0;
    qm_desc_ready = 1'b0;
    qm_rel_valid = '0;
    qm_rel_head = '0;
    qm_rel_chain = '0;
    qm_rel_nobody = '0;
    axi_idle_outputs();
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;

    tick = 0;
    axi_edges_seen = axi_edges;
    axi_edges_since_reset = 0;
    axi_busy = 0;
    axi_reset_on_accept = 0;
    axi_reset_request = 0;
    axi_reset_left = 0;
    axi_staging = '0;
    rst_n_sampled = 1'b0;
    in_core_reset = 0;
    resets_seen = 0;
    power_up_ticks = 4;
    scheduled_reset_tick = -1;
    accepted_cells = 0;
    releases_taken = 0;
    rel_longest_wait = 0;
    record_headers = 0;
    eg_responses = 0;
    eg_max_latency = 0;
    measure_starved = 0;
    model = new(NUM_BANKS);
    defaults();
    flush_bench();
    started = 1;

    wait_ticks(16);
    s_axi_aresetn = 1'b1;
    rst_n = 1'b1;
    wait_ready();

    expect_reg(REG_ID, ID_VALUE);
    for (int d = 0; d < DESTS; d++) begin
      write_rewrite(d, {rng.next()});
    end
    axi_read(REG_REWRITE + 12'h0F8 + 12'h4, data, resp);
    if (resp !== OKAY || data !== model.rewrite_now(31)[63:32]) begin
      fail($sformatf("REWRITE_HI[31] reads 0x%08h", data));
    end
  endtask

  task automatic wait_for(string what, int limit);
    int start;
    start = tick;
    while (!settled(what)) begin
      if (tick - start > limit) begin
        fail($sformatf("timed out waiting for %s", what));
      end
      step();
    end
  endtask

  function automatic bit settled(string what);
    case (what)
      "descriptors": return in_queue.size() == 0 && !in_holding && model.open_packet == null &&
                            model.waiting.size() == 0;
      "reads": return eg_manual.size() == 0 && eg_outstanding.size() == 0 && eg_walks.size() == 0 &&
                      eg_presented == null;
      "releases": return model.live.size() == 0 && !rel_holding && raw_releases.size() == 0;
      default: return 0;
    endcase
  endfunction

  // Let every copy go and check that every cell comes back.
  task automatic drain();
    auto_traffic = 0;
    eg_percent = 0;
    wait_for("descriptors", 4000);
    release_all();
    wait_for("reads", 4000);
    release_all();
    wait_for("releases", 4000);
    check_free();
    expect_reg(REG_STATUS, 32'hD);
  endtask

  task automatic finish_run(string summary);
    int total;
    total = 0;
    foreach (model.copies_per_bank[b]) begin
      total += model.copies_per_bank[b];
    end
    foreach (model.copies_per_bank[b]) begin
      if (total >= 200 && model.copies_per_bank[b] * 4 * NUM_BANKS < total) begin
        fail($sformatf("head bank %0d took %0d of %0d copies", b, model.copies_per_bank[b], total));
      end
    end
    if (failed) begin
      return;
    end
    $display("%s: %s, %0d copies checked against the head rotation, %0d cycles", test_name, summary,
             model.rotation_checked, tick);
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic logic [31:0] dest_range(int first, int count);
    logic [31:0] dest;
    dest = '0;
    for (int d = first; d < first + count; d++) begin
      dest[d % DESTS] = 1'b1;
    end
    return dest;
  endfunction

  function automatic string model_counts();
    return $sformatf("%0d packets, %0d descriptors, %0d body and %0d head reads checked", model.packets_done,
                     model.descriptors_seen, model.cells_checked, model.heads_checked);
  endfunction

  // Sustained random traffic and the ingress hold time. The window runs from
  // one measured header to the header after the last one, so every packet in
  // it counts its whole hold.
  task automatic run_workload();
    real percent;
    auto_body_max = 15;
    auto_large_percent = 8;
    auto_large_max = 80;
    release_delay_min = 20;
    release_delay_max = 200;
    eg_percent = 70;
    eg_walk_limit = 6;
    auto_traffic = 1;
    wait_ticks(300);

    measure_start = -1;
    measure_hold = 0;
    measure_packets = 0;
    measure_ticks = 3500;
    measure_starved = 0;
    measuring = 1;
    while (measuring) begin
      step();
    end
    if (measure_starved > 0) begin
      fail($sformatf("the bench left in_valid low for %0d cycles of the window", measure_starved));
    end
    percent = 100.0 * real'(measure_hold) / real'(measure_end - measure_start);
    $display("FIGURE throughput_pct %0.2f", percent);

    drain();
    check_counters();
    finish_run($sformatf("%s, hold %0d of %0d cycles over %0d packets (%0.2f%%)", model_counts(), measure_hold,
                         measure_end - measure_start, measure_packets, percent));
  endtask

  // Reads of idle banks, one at a time and then back to back
  task automatic run_latency();
    ipw_packet packet;
    int bad_reads;
    for (int i = 0; i < 10; i++) begin
      send_packet(bytes_for(rng.range(1, 24)), rng.dest_set(rng.range(1, 6)), POLICY_HOLD);
    end
    send_packet(20, rng.dest_set(3), POLICY_HOLD);
    wait_for("descriptors", 2000);
    wait_ticks(50);
    eg_exact_latency = 1;

    // one read at a time
    foreach (model.live[i]) begin
      packet = model.live[i];
      foreach (packet.copies[c]) begin
        eg_manual.push_back(head_request(packet.copies[c]));
        wait_for("reads", 100);
        wait_ticks(rng.range(0, 3));
      end
      if (!packet.nobody()) begin
        void'(start_walk(packet));
        wait_for("reads", 2000);
      end
    end

    // back to back, every cell and head copy again
    bad_reads = 0;
    foreach (model.live[i]) begin
      packet = model.live[i];
      for (int k = 0; k < packet.body_cells; k++) begin
        eg_manual.push_back(body_request(packet, k, null));
        if (rng.chance(5)) begin
          read_bad({1'b1, 3'(rng.range(0, NUM_BANKS - 1)), 2'(rng.range(1, 3)), 6'(rng.next())});
          bad_reads++;
        end
      end
      read_heads(packet);
    end
    read_bad({1'b1, 3'd0, 2'b11, 6'd63});
    bad_reads++;
    wait_for("reads", 2000);

    $display("FIGURE read_latency_cycles %0d", eg_max_latency);
    eg_exact_latency = 0;
    drain();
    check_counters();
    finish_run($sformatf("%0d reads, every one answered after %0d cycles, %0d bad pointers", eg_responses,
                         eg_max_latency, bad_reads));
  endtask

  // Reads on every cycle against streaming body and head writes
  task automatic run_collide();
    auto_body_max = 15;
    auto_dest_max = 8;
    in_gap_percent = 5;
    desc_ready_percent = 85;
    release_delay_min = 40;
    release_delay_max = 160;
    eg_percent = 100;
    eg_walk_limit = 10;
    eg_walk_weight = 2;
    auto_traffic = 1;
    wait_ticks(3000);
    drain();
    check_counters();
    finish_run($sformatf("%s, %0d responses, longest wait %0d cycles", model_counts(), eg_responses,
                         eg_max_latency));
  endtask

  // Pauses inside packets with copies let go at once, then a packet that waits
  // for body cells
  task automatic run_early_release();
    ipw_packet late;
    ipw_packet blocker;
    int body_cells;
    int idle;
    int cells;
    bit header_taken;
    int freed;

    // pauses inside packets, copies released as soon as they are seen
    for (int i = 0; i < 14; i++) begin
      body_cells = rng.range(2, 20);
      send_packet(bytes_for(body_cells), rng.dest_set(rng.range(1, 4)), (i % 2 == 0) ? POLICY_AT_ONCE : POLICY_VERIFY,
                  0, -1, -2, rng.range(1, body_cells), rng.range(20, 60));
    end
    wait_for("descriptors", 3000);
    wait_for("reads", 3000);
    wait_for("releases", 3000);
    check_free();

    // Fill every body cell with held packets, then a packet that has to wait.
    // Packets 1 to 3 hold one cell each in the banks that the waiting packet
    // needs, in its stripe order, so that each release lets it go one cell on.
    send_packet(bytes_for(1), dest_range(0, 1), POLICY_HOLD, 1);
    send_packet(bytes_for(1), dest_range(1, 1), POLICY_HOLD, 2);
    send_packet(bytes_for(1), dest_range(2, 1), POLICY_HOLD, 3);
    send_packet(bytes_for(NUM_BANKS - 3), dest_range(3, 1), POLICY_HOLD);
    for (int i = 0; i < (BODY_CELLS - 1) * NUM_BANKS / 16; i++) begin
      send_packet(bytes_for(16), dest_range(i, 1), POLICY_HOLD);
    end
    send_packet(bytes_for((BODY_CELLS - 1) * NUM_BANKS % 16), dest_range(5, 1), POLICY_HOLD);
    send_packet(bytes_for(3), dest_range(7, 1), POLICY_HOLD, 4);
    idle = 0;
    while (idle < 150) begin
      cells = accepted_cells;
      step();
      idle = (accepted_cells == cells) ? idle + 1 : 0;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      expect_reg(REG_FREE + 12'(4 * b), 32'd0, 32'h1FF);
    end

    header_taken = model.by_tag.exists(4);
    for (int tag = 1; tag <= 3; tag++) begin
      if (!model.by_tag.exists(tag) || model.by_tag[tag].descriptors == 0) begin
        fail($sformatf("held packet %0d has no descriptor", tag));
      end
      if (model.by_tag.exists(4) && model.by_tag[4].descriptors > 0) begin
        fail($sformatf("descriptor of the waiting packet while %0d of its banks are full", 4 - tag));
      end
      blocker = model.by_tag[tag];
      release_packet(blocker);
      while (!blocker.dead()) begin
        step();
      end
      if (model.by_tag.exists(4) && model.by_tag[4].descriptors > 0) begin
        fail("descriptor of the waiting packet before the release of its last blocking cell was taken");
      end
      if (tag < 3) begin
        wait_ticks(150);
      end
    end
    freed = tick;

    wait_for("descriptors", 500);
    late = model.by_tag[4];
    if (late.copies[0].desc_cycle <= late.last_cycle) begin
      fail("descriptor before the waiting packet's last cell");
    end
    verify_packet(late);
    wait_for("reads", 500);
    drain();
    check_counters();
    finish_run($sformatf("%s, a packet waited %0d cycles on full banks (header taken %0b), descriptor %0d %s",
                         model_counts(), late.copies[0].desc_cycle - late.header_cycle, header_taken,
                         late.copies[0].desc_cycle - freed, "cycles after its last blocking cell was released"));
  endtask

  // A 32-copy release while another chain's walk passes
  task automatic run_walk_cross();
    ipw_packet witness;
    ipw_packet multicast;
    ipw_packet crossing;
    desc_ready_percent = 60;
    for (int round = 0; round < 6; round++) begin
      send_packet(bytes_for(13), rng.dest_set(2), POLICY_HOLD, 10);
      send_packet(bytes_for(20 + round), '1, POLICY_HOLD, 11);
      send_packet(bytes_for(40 - round), rng.dest_set(1), POLICY_HOLD, 12);
      wait_for("descriptors", 1000);
      witness = model.by_tag[10];
      multicast = model.by_tag[11];
      crossing = model.by_tag[12];
      verify_packet(witness);
      wait_for("reads", 500);

      // the crossing chain starts its walk, the multicast copies follow
      pairing = (round % 2 == 0) ? PAIR_SAME_CHAIN : PAIR_LANE0;
      release_packet(crossing);
      wait_ticks(round * 3);
      release_packet(multicast);
      if (round >= 3) begin
        auto_policy = POLICY_VERIFY;
        auto_body_max = 10;
        auto_dest_max = 2;
        auto_traffic = 1;
        eg_percent = 30;
        wait_ticks(120);
        auto_traffic = 0;
        eg_percent = 0;
      end
      wait_for("descriptors", 1000);
      wait_for("reads", 1000);
      wait_ticks(100);
      verify_packet(witness);
      wait_for("reads", 500);
      check_free();
      release_packet(witness);
      wait_for("releases", 1000);
    end
    pairing = PAIR_SAME_CHAIN;
    drain();
    check_counters();
    finish_run($sformatf("%s, 6 rounds", model_counts()));
  endtask

  // Rewrite entries changed while one-cell multicast packets stream
  task automatic run_rewrite();
    int dest;
    int writes;
    logic [63:0] value;
    auto_body_max = 0;
    auto_dest_max = 12;
    auto_pace_heads = 1;
    auto_policy = POLICY_VERIFY;
    auto_traffic = 1;
    writes = 0;
    while (tick < 3200) begin
      auto_dest_force = rng.chance(70) ? 32'hF : '0;
      dest = rng.chance(80) ? rng.range(0, 3) : rng.range(0, DESTS - 1);
      value = {rng.next()};
      if (rng.chance(50)) begin
        write_rewrite(dest, value);
      end else begin
        axi_write_reg(REG_REWRITE + 12'(dest * 8), value[31:0]);
        wait_ticks(rng.range(0, 12));
        axi_write_reg(REG_REWRITE + 12'(dest * 8 + 4), value[63:32]);
      end
      writes++;
      if (rng.chance(20)) begin
        expect_reg(REG_REWRITE + 12'(dest * 8), model.rewrite_now(dest)[31:0]);
        expect_reg(REG_REWRITE + 12'(dest * 8 + 4), model.rewrite_now(dest)[63:32]);
      end
    end
    drain();
    check_counters();
    finish_run($sformatf("%s, %0d entries rewritten", model_counts(), writes));
  endtask

  // Odd packets, drops, the largest packet, the register map, the ingress
  // rate behind full descriptor queues, the north port under stalls and the
  // queue manager's releases against closed packets
  task automatic run_edge();
    ipw_packet largest;
    int stale;
    int stale_total;
    logic [31:0] data;
    logic [1:0] resp;

    // registers at rest
    expect_reg(REG_CTRL, 32'h1);
    expect_reg(REG_STATUS, 32'hD);
    check_counters();
    check_free();
    axi_read(REG_FREE + 12'(4 * NUM_BANKS), data, resp);
    if (data !== 32'h0) begin
      fail($sformatf("FREE[%0d] reads 0x%08h", NUM_BANKS, data));
    end
    expect_reg(12'h00C, 32'h0, '1, SLVERR);
    expect_reg(12'h024, 32'h0, '1, SLVERR);
    expect_reg(12'h200, 32'h0, '1, SLVERR);
    axi_write_reg(REG_ID, 32'h0, 4'hF, SLVERR);
    axi_write_reg(REG_DROP_ORPHAN, 32'h0, 4'hF, SLVERR);
    axi_write_reg(12'h00C, 32'h0, 4'hF, SLVERR);
    axi_write_reg(REG_CTRL, 32'h0, 4'hE, SLVERR);
    axi_write_reg(REG_REWRITE + 12'h4, 32'h0, 4'h7, SLVERR);
    expect_reg(REG_CTRL, 32'h1);
    expect_reg(REG_REWRITE + 12'h4, model.rewrite_now(0)[63:32]);
    expect_reg(REG_ID, ID_VALUE);

    rate_checks();

    // empty set and no bytes
    send_packet(100, '0, POLICY_VERIFY);
    send_packet(0, dest_range(3, 5), POLICY_VERIFY, 0, 0);
    send_packet(0, dest_range(9, 3), POLICY_VERIFY, 0, 2);

    // one destination and all of them, with and without a body
    send_packet(1, dest_range(4, 1), POLICY_VERIFY);
    send_packet(32, '1, POLICY_VERIFY);
    send_packet(33, dest_range(31, 1), POLICY_VERIFY);
    send_packet(200, '1, POLICY_VERIFY);

    // orphans and a missing eop
    send_orphans(3);
    send_packet(70, dest_range(6, 2), POLICY_VERIFY, 0, 4, -1);

    // early eop, early sop and eop on the header
    send_packet(170, dest_range(1, 3), POLICY_VERIFY, 0, 2, 2);
    send_packet(170, dest_range(12, 4), POLICY_VERIFY, 0, 2, -1);
    send_packet(100, dest_range(20, 2), POLICY_VERIFY);
    send_packet(64, dest_range(2, 2), POLICY_VERIFY, 0, 0, 0);
    send_packet(90, dest_range(8, 1), POLICY_VERIFY);

    // a dropped packet closed by a header, the largest packet, a one-cell
    // packet without eop
    send_packet(300, '0, POLICY_VERIFY, 0, 2, -1);
    send_packet(16383, dest_range(29, 3), POLICY_HOLD, 20);
    send_packet(30, dest_range(0, 2), POLICY_VERIFY, 0, 1, -1);
    send_packet(50, dest_range(16, 16), POLICY_VERIFY);
    wait_for("descriptors", 3000);
    wait_for("reads", 3000);
    if (model.drop_empty != 4 || model.drop_orphan != 6 || model.drop_trunc != 3) begin
      fail($sformatf("model counts %0d empty, %0d orphan, %0d truncated", model.drop_empty, model.drop_orphan,
                     model.drop_trunc));
    end
    check_counters();

    // the largest packet, every cell
    largest = model.by_tag[20];
    verify_packet(largest);
    wait_for("reads", 5000);

    // releases that must be dropped, one naming a later cell of a chain
    send_raw_release({3'd7, 6'd63}, {3'd3, 8'd250}, 0);
    send_raw_release({3'd6, 6'd63}, largest.cell_ptr[1], 0);
    send_raw_release({3'd5, 6'd63}, 11'd0, 1);
    wait_ticks(60);

    // egress reads outside the buffer
    read_bad({1'b1, 3'd2, 2'b01, 6'd0});
    read_bad({1'b1, 3'd7, 2'b10, 6'd33});
    read_bad({1'b1, 3'd4, 2'b11, 6'd63});
    wait_for("reads", 200);
    check_counters();
    release_packet(largest);
    wait_for("releases", 1000);
    check_free(8000);

    // ingress enable low in the middle of a packet
    send_packet(bytes_for(10), dest_range(3, 2), POLICY_VERIFY, 21, -1, -2, 5, 400);
    while (!(in_queue.size() == 6 && !in_holding)) begin
      step();
    end
    wait_ticks(20);
    expect_reg(REG_STATUS, 32'hB, 32'hB);
    axi_write_reg(REG_CTRL, 32'h0);
    in_closed_from = tick + 4;
    expect_in_closed = 1;
    in_queue[0].pause = 0;
    wait_ticks(60);
    expect_reg(REG_CTRL, 32'h0);
    if (model.open_packet == null || model.open_packet.body.size() != 4) begin
      fail("cells taken with ingress disabled");
    end
    axi_start(1, REG_CTRL, 32'h1);
    while (axi_busy && !(axi_aw_done && axi_w_done)) begin
      step();
    end
    expect_in_closed = 0;
    axi_finish();
    wait_for("descriptors", 500);
    wait_for("reads", 500);
    wait_for("releases", 500);

    // truncated packets between multicast packets, descriptors held back
    desc_ready_percent = 10;
    send_packet(bytes_for(2), rng.dest_set(20), POLICY_VERIFY);
    send_packet(bytes_for(6), rng.dest_set(5), POLICY_VERIFY, 0, 2, 2);
    send_packet(bytes_for(1), rng.dest_set(12), POLICY_VERIFY);
    send_packet(bytes_for(4), rng.dest_set(9), POLICY_VERIFY, 0, 1, -1);
    send_packet(bytes_for(0), rng.dest_set(16), POLICY_VERIFY);
    send_packet(bytes_for(2), rng.dest_set(6), POLICY_VERIFY, 0, 0, 0);
    send_packet(bytes_for(5), rng.dest_set(3), POLICY_VERIFY);
    wait_for("descriptors", 2000);
    desc_ready_percent = 100;
    wait_for("reads", 1000);
    wait_for("releases", 1000);
    if (model.drop_trunc != 6) begin
      fail($sformatf("model counts %0d truncated packets", model.drop_trunc));
    end
    check_counters();
    check_free();

    // Releases of chains already freed, two a bank. Some first cells are back
    // in the bank's offers by now, and those must be dropped too.
    stale_total = 0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      stale = 0;
      foreach (model.freed_chains[i]) begin
        if (int'(model.freed_chains[i][10:8]) == b && stale < 2) begin
          send_raw_release({3'(b), 6'(63 - stale)}, model.freed_chains[i], 0);
          stale++;
        end
      end
      stale_total += stale;
    end
    wait_for("releases", 500);
    wait_ticks(40);
    check_counters();
    check_free();
    for (int i = 0; i < 6; i++) begin
      send_packet(bytes_for(rng.range(1, 12)), rng.dest_set(2), POLICY_VERIFY);
    end
    wait_for("descriptors", 500);
    wait_for("reads", 500);
    wait_for("releases", 500);

    descriptor_stalls();
    closed_release_checks();

    // counters clear
    axi_write_reg(REG_CTRL, 32'h3);
    expect_reg(REG_CTRL, 32'h1);
    check_counters();
    drain();
    finish_run($sformatf("%s, %0d releases of freed chains dropped", model_counts(), stale_total));
  endtask

  // The north port with the descriptor stage full and held. Packets of at
  // most two cells with eight or more destinations give two descriptors a
  // cycle, more than qm_desc_ready lets go, so the queue behind the stage
  // fills and holds the ingress. The ready falls on random cycles, then on
  // every other cycle in both phases of the alternation. The last phase has
  // packets of one or two destinations, so that the stage also holds lane 0
  // alone.
  task automatic descriptor_stalls();
    ready_mode_e modes[5] = '{READY_RANDOM, READY_ALTERNATE, READY_ALTERNATE_INVERTED, READY_RANDOM, READY_ALTERNATE};
    int percents[5] = '{50, 0, 0, 20, 0};
    int fewest[5] = '{8, 8, 8, 8, 1};
    int most[5] = '{32, 32, 32, 32, 2};
    int longest[5] = '{1, 1, 1, 1, 3};
    int taken;
    int held;
    int ingress_held;
    bit loaded;
    string mode;

    auto_policy = POLICY_DELAY;
    release_delay_min = 20;
    release_delay_max = 200;
    eg_percent = 20;
    auto_traffic = 1;
    foreach (modes[i]) begin
      desc_ready_mode = modes[i];
      desc_ready_percent = percents[i];
      auto_dest_min = fewest[i];
      auto_dest_max = most[i];
      auto_body_max = longest[i];
      desc_pairs_taken = 0;
      desc_both_taken = 0;
      desc_held_cycles = 0;
      desc_both_held = 0;
      taken = model.descriptors_seen;
      ingress_held = 0;
      repeat (600) begin
        step();
        if (in_holding && in_ready !== 1'b1) begin
          ingress_held++;
        end
      end

      // the load that the phase is for
      held = desc_held_cycles;
      if (fewest[i] > 1) begin
        loaded = held >= 100 && desc_both_held * 2 >= held && ingress_held >= 100;
      end else begin
        loaded = held - desc_both_held >= 20;
      end
      mode = ready_mode_text(modes[i], percents[i]);
      if (!loaded) begin
        fail($sformatf("north port not loaded with ready %s: %0d held cycles, %0d of both lanes, ingress held %0d",
                       mode, held, desc_both_held, ingress_held));
      end
      $display("%s: ready %s, %0d descriptors, %0d pairs taken (%0d of both lanes)", test_name, mode,
               model.descriptors_seen - taken, desc_pairs_taken, desc_both_taken);
      $display("%s: ready %s, %0d cycles held (%0d of both lanes), ingress held %0d cycles", test_name, mode, held,
               desc_both_held, ingress_held);
    end
    auto_traffic = 0;
    eg_percent = 0;
    wait_for("descriptors", 3000);
    desc_ready_mode = READY_RANDOM;
    desc_ready_percent = 100;
    wait_for("reads", 1000);
  endtask

  function automatic string ready_mode_text(ready_mode_e mode, int percent);
    case (mode)
      READY_ALTERNATE: return "alternate";
      READY_ALTERNATE_INVERTED: return "alternate inverted";
      default: return $sformatf("random %0d%%", percent);
    endcase
  endfunction

  // Chains that all start in one bank, released in one burst
  task automatic run_ring();
    ipw_packet packet;
    int packets;
    int first_bank;
    int idle;
    int cells;
    packets = (BODY_CELLS - 1) * NUM_BANKS / 24;
    for (int i = 0; i < packets; i++) begin
      send_packet(bytes_for(24), rng.dest_set(1), POLICY_HOLD);
    end
    wait_for("descriptors", 4000);
    first_bank = int'(model.live[0].chain[10:8]);
    foreach (model.live[i]) begin
      if (int'(model.live[i].chain[10:8]) != first_bank) begin
        fail("chains of 24 cells do not all start in one bank");
      end
    end
    for (int i = 0; i < 6; i++) begin
      packet = model.live[rng.range(0, model.live.size() - 1)];
      if (!packet.verifying) begin
        verify_packet(packet);
      end
    end
    wait_for("reads", 2000);
    check_free();

    // every release at once
    pairing = PAIR_ANY;
    release_all();
    wait_for("releases", 2000);
    check_free(8000);

    // chains starting in every bank, their walks all under way at once
    for (int i = 0; i < 80; i++) begin
      send_packet(bytes_for(25), rng.dest_set(1), POLICY_HOLD);
    end
    wait_for("descriptors", 4000);
    release_all();
    wait_for("releases", 2000);
    check_free(8000);

    // the cells again, with two copies a packet
    pairing = PAIR_SAME_CHAIN;
    for (int i = 0; i < 24; i++) begin
      send_packet(bytes_for(24), rng.dest_set(2), POLICY_HOLD);
    end
    wait_for("descriptors", 2000);
    foreach (model.live[i]) begin
      verify_packet(model.live[i]);
    end
    eg_walk_limit = 8;
    wait_for("reads", 3000);
    release_all();
    wait_for("releases", 2000);
    check_free(8000);

    // every body cell held, then a packet that has to wait
    pairing = PAIR_ANY;
    for (int i = 0; i < BODY_CELLS * NUM_BANKS / 16; i++) begin
      send_packet(bytes_for(16), rng.dest_set(1), POLICY_HOLD);
    end
    send_packet(bytes_for(3), rng.dest_set(1), POLICY_HOLD);
    idle = 0;
    while (idle < 150) begin
      cells = accepted_cells;
      step();
      idle = (accepted_cells == cells) ? idle + 1 : 0;
    end
    check_full_stall();

    // Releases naming a later cell of a live chain, one in each bank. They
    // must be dropped and leave the chain and the full banks as they were.
    packet = model.live[rng.range(0, model.live.size() - 1)];
    verify_packet(packet);
    wait_for("reads", 2000);
    for (int k = 1; k <= NUM_BANKS; k++) begin
      send_raw_release(free_head_slot(packet.cell_bank(k, NUM_BANKS)), packet.cell_ptr[k], 0);
    end
    while (raw_releases.size() > 0 || rel_holding) begin
      step();
    end
    wait_ticks(60);
    check_counters();
    verify_packet(packet);
    wait_for("reads", 2000);
    for (int b = 0; b < NUM_BANKS; b++) begin
      expect_reg(REG_FREE + 12'(4 * b), 32'd0, 32'h1FF);
    end

    release_all();
    wait_for("descriptors", 4000);
    drain();
    check_counters();
    finish_run($sformatf("%s, %0d releases in one burst", model_counts(), packets));
  endtask

  // The ingress has stopped with every body cell held. The bank that the next
  // body cell goes to must read no free cell and have taken all of its cells.
  task automatic check_full_stall();
    int written[NUM_BANKS];
    int bank;
    if (!model.stripe_known || model.waiting.size() > 0) begin
      fail("ingress held with descriptors still to come");
    end
    foreach (model.live[i]) begin
      for (int k = 0; k < model.live[i].body_cells; k++) begin
        written[model.live[i].cell_bank(k, NUM_BANKS)]++;
      end
    end
    bank = model.stripe;
    if (model.open_packet != null) begin
      for (int k = 0; k < model.open_packet.body.size(); k++) begin
        written[bank]++;
        bank = (bank + 1) % NUM_BANKS;
      end
    end
    if (written[bank] != BODY_CELLS) begin
      fail($sformatf("ingress held on bank %0d after %0d of its body cells", bank, written[bank]));
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      expect_reg(REG_FREE + 12'(4 * b), 32'd0, 32'h1FF);
    end
  endtask

  function automatic logic [8:0] free_head_slot(int bank);
    for (int i = HEAD_SLOTS - 1; i >= 0; i--) begin
      if (!model.head_owner.exists(bank * HEAD_SLOTS + i)) begin
        return 9'(bank * HEAD_SLOTS + i);
      end
    end
    fail($sformatf("no free head slot in bank %0d", bank));
    return '0;
  endfunction

  // One egress read a cycle: a head copy that stays held, or else a pointer
  // outside the buffer.
  function automatic void read_every_cycle();
    ipw_packet packet;
    ipw_copy copy;
    if (eg_manual.size() > 0) begin
      return;
    end
    if (model.live.size() > 0) begin
      packet = model.live[rng.range(0, model.live.size() - 1)];
      copy = packet.copies[rng.range(0, packet.copies.size() - 1)];
      if (readable(packet) && !packet.verifying && copy.state == COPY_HELD && copy.due > tick) begin
        eg_manual.push_back(head_request(copy));
        return;
      end
    end
    read_bad({1'b1, 3'(rng.range(0, NUM_BANKS - 1)), 2'b11, 6'(rng.next())});
  endfunction

  // Reset in mid-traffic, then a transfer on every port in the first cycle.
  // With burst set, copies are held until just before the reset and then all
  // let go, so that the reset finds the banks' count queues full. Reads go on
  // every cycle up to the reset, so responses are in flight at its edge.
  task automatic core_reset_in_traffic(int length, bit burst);
    int planned;
    int first_ready;
    bit waiting_read;

    auto_traffic = 1;
    eg_percent = 100;
    eg_walk_limit = 8;
    release_delay_min = burst ? 2000 : 20;
    release_delay_max = burst ? 2000 : 120;
    planned = tick + rng.range(300, 500);
    scheduled_reset_tick = planned;
    scheduled_reset_ticks = length;
    while (tick < planned) begin
      if (!axi_busy) begin
        axi_start(0, REG_FREE + 12'(4 * rng.range(0, NUM_BANKS - 1)));
      end
      if (burst && tick == planned - 12) begin
        release_all();
      end
      if (tick >= planned - 12) begin
        read_every_cycle();
      end
      step();
    end
    auto_traffic = 0;
    eg_percent = 0;

    // in reset: queue what goes out in the first cycle
    step();
    if (!in_core_reset) begin
      fail("scheduled reset not seen");
    end
    send_packet(bytes_for(5), rng.dest_set(3), POLICY_VERIFY);
    read_bad({1'b1, 3'd1, 2'b10, 6'd5});
    send_raw_release({3'd4, 6'd62}, {3'd2, 8'd240}, 0);
    accepted_cells = 0;
    releases_taken = 0;
    eg_responses = 0;
    waiting_read = axi_busy;
    if (!axi_busy) begin
      axi_start(0, REG_ID);
    end
    while (in_core_reset) begin
      step();
    end
    first_ready = ready_tick;
    axi_finish();
    if (axi_lost) begin
      fail("AXI4-Lite read raised during the core reset was lost");
    end
    if (!waiting_read && (axi_rdata !== ID_VALUE || axi_resp !== OKAY)) begin
      fail($sformatf("ID reads 0x%08h in the first AXI4-Lite cycles after the core reset", axi_rdata));
    end
    expect_reg(REG_ID, ID_VALUE);
    if (first_accept_tick != first_ready || first_request_tick != first_ready ||
        first_release_tick != first_ready) begin
      fail($sformatf("first transfers after the readies rose at %0d: cell %0d, read %0d, release %0d", first_ready,
                     first_accept_tick, first_request_tick, first_release_tick));
    end
    wait_for("descriptors", 500);
    wait_for("reads", 500);
    wait_for("releases", 500);
    check_counters();
    check_free();
  endtask

  // A reset while one bank's count queue is loaded: all copies of a packet
  // whose chain starts in that bank are released in merged pairs just before.
  task automatic reset_under_releases(int bank);
    ipw_packet target;
    for (int i = 0; i < NUM_BANKS; i++) begin
      send_packet(bytes_for(1), '1, POLICY_HOLD);
    end
    wait_for("descriptors", 1000);
    target = null;
    foreach (model.live[i]) begin
      if (int'(model.live[i].chain[10:8]) == bank) begin
        target = model.live[i];
      end
    end
    if (target == null) begin
      fail($sformatf("no chain in bank %0d among eight packets of one cell", bank));
    end
    pairing = PAIR_SAME_CHAIN;
    release_packet(target);
    while (target.released_copies < 6 + bank % 3) begin
      step();
    end
    rst_n = 1'b0;
    wait_ticks(3);
    rst_n = 1'b1;
    wait_ready();
    wait_ticks(40);
    check_counters();
    check_free();
  endtask

  // rst_n alone in mid-traffic. Two of the resets last one cycle, so that the
  // port registers leave reset while the logic behind them is still in it.
  task automatic run_reset_core();
    int lengths[5] = '{12, 1, 2, 5, 1};
    bit bursts[5] = '{1, 0, 0, 1, 1};
    desc_ready_percent = 70;
    release_delay_min = 20;
    release_delay_max = 120;
    auto_large_percent = 5;
    foreach (lengths[i]) begin
      core_reset_in_traffic(lengths[i], bursts[i]);
    end
    desc_ready_percent = 100;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      reset_under_releases(bank);
    end
    release_delay_min = 20;
    release_delay_max = 120;
    auto_traffic = 1;
    eg_percent = 50;
    wait_ticks(300);
    drain();
    finish_run($sformatf("%s, %0d core resets in traffic", model_counts(), resets_seen - 1));
  endtask

  // s_axi_aresetn alone in mid-traffic
  task automatic run_reset_axi();
    logic [63:0] value;
    int cells_before;

    auto_dest_mask = 32'h7FFF_FFFF;
    auto_dest_max = 8;
    eg_percent = 50;
    auto_traffic = 1;
    wait_ticks(100);
    auto_traffic = 0;
    wait_for("descriptors", 1000);
    send_orphans(3);
    auto_traffic = 1;
    wait_ticks(50);

    // a write taken just before the reset is still committed
    value = {rng.next()};
    axi_write_reg(REG_REWRITE + 12'h0F8, value[31:0]);
    axi_reset_on_accept = 1;
    axi_start(1, REG_REWRITE + 12'h0FC, value[63:32]);
    cells_before = accepted_cells;
    while (!(axi_reset_left == 0 && axi_reset_request == 0 && !axi_busy && s_axi_aresetn)) begin
      step();
    end
    if (!axi_lost) begin
      fail("write response given across s_axi_aresetn");
    end

    // an access in the first cycle after it
    axi_start(0, REG_REWRITE + 12'h0FC);
    axi_finish();
    if (axi_rdata !== value[63:32] || axi_resp !== OKAY) begin
      fail($sformatf("REWRITE_HI[31] reads 0x%08h after s_axi_aresetn, written 0x%08h", axi_rdata, value[63:32]));
    end
    expect_reg(REG_REWRITE + 12'h0F8, value[31:0]);
    if (accepted_cells == cells_before) begin
      fail("ingress stood still during s_axi_aresetn");
    end

    // again with a read waiting for its data
    wait_ticks(40);
    axi_ready_percent = 0;
    axi_start(0, REG_STATUS);
    while (!(axi_ar_done && axi_prev_rvalid === 1'b1)) begin
      step();
    end
    axi_reset_request = 2;
    while (!(axi_reset_left == 0 && axi_reset_request == 0 && s_axi_aresetn)) begin
      step();
    end
    axi_ready_percent = 100;
    axi_start(0, REG_CTRL);
    axi_finish();
    if (axi_rdata !== 32'h1 || axi_resp !== OKAY) begin
      fail($sformatf("CTRL reads 0x%08h after s_axi_aresetn", axi_rdata));
    end
    wait_ticks(200);
    drain();
    check_counters();
    finish_run($sformatf("%s, core traffic went on through two AXI4-Lite resets", model_counts()));
  endtask

  // An AXI4-Lite read raised just before rst_n falls, with rst_n low at the
  // next clk edge (delay 0) or at the one after, where s_axi_aclk would rise.
  task automatic read_across_reset(int delay, int length);
    axi_start(0, REG_ID);
    while (!s_axi_arvalid) begin
      step();
    end
    wait_ticks(delay);
    rst_n = 1'b0;
    wait_ticks(length);
    rst_n = 1'b1;
    axi_finish();
    if (axi_lost) begin
      fail("AXI4-Lite read raised before the core reset was lost");
    end
    if (axi_rdata !== ID_VALUE || axi_resp !== OKAY) begin
      fail($sformatf("ID reads 0x%08h across the core reset", axi_rdata));
    end
    wait_ready();
  endtask

  // Both resets together; the read starts in the first s_axi_aclk cycle.
  task automatic read_after_both(int length);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    axi_master_reset();
    wait_ticks(length);
    axi_start(0, REG_ID);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    while (axi_edges_since_reset == 0) begin
      step();
    end
    if (!s_axi_arvalid) begin
      fail("read not raised in the first s_axi_aclk cycle");
    end
    axi_finish();
    if (axi_lost || axi_rdata !== ID_VALUE || axi_resp !== OKAY) begin
      fail($sformatf("ID read after both resets gave 0x%08h", axi_rdata));
    end
    wait_ready();
  endtask

  // AXI4-Lite reads around core resets
  task automatic run_reset_both();
    auto_dest_max = 6;
    for (int round = 0; round < 4; round++) begin
      auto_traffic = 1;
      eg_percent = 40;
      wait_ticks(150);
      auto_traffic = 0;
      eg_percent = 0;
      wait_for("descriptors", 1000);
      read_across_reset(round % 2, 3 + round);
      wait_ticks(10 + round);
      read_after_both(3 + 2 * round);
      send_packet(bytes_for(4), rng.dest_set(2), POLICY_VERIFY);
      wait_for("descriptors", 500);
      wait_for("reads", 500);
      wait_for("releases", 500);
      check_counters();
      check_free();
    end
    expect_reg(REG_CTRL, 32'h1);
    drain();
    finish_run($sformatf("%s, %0d core resets", model_counts(), resets_seen - 1));
  endtask

  // Count write-backs meeting egress reads on the first cells' link port
  task automatic run_count_wb();
    ipw_packet first;
    ipw_packet second;
    ipw_packet witness;
    int bank;
    for (int round = 0; round < 4; round++) begin
      send_packet(bytes_for(16), rng.dest_set(18 + round * 4), POLICY_HOLD, 30);
      send_packet(bytes_for(8), rng.dest_set(1), POLICY_HOLD, 32);
      send_packet(bytes_for(16), rng.dest_set(14 + round * 2), POLICY_HOLD, 31);
      wait_for("descriptors", 1000);
      first = model.by_tag[30];
      second = model.by_tag[31];
      witness = model.by_tag[32];
      bank = int'(first.chain[10:8]);
      foreach (model.live[i]) begin
        if (!model.live[i].verifying) begin
          verify_packet(model.live[i]);
        end
      end
      wait_for("reads", 1000);

      // every copy but the last, with reads aimed at the chains' bank
      case (round)
        0: pairing = PAIR_LANE0;
        1: pairing = PAIR_ANY;
        2: pairing = PAIR_LANE1;
        default: pairing = PAIR_SAME_CHAIN;
      endcase
      for (int i = 0; i < first.copies.size() - 1; i++) begin
        first.copies[i].due = tick + i;
      end
      for (int i = 0; i < second.copies.size() - 1; i++) begin
        second.copies[i].due = tick + i + 1;
      end
      eg_target_bank = bank;
      eg_walk_weight = 0;
      eg_head_weight = 1;
      eg_cell_weight = 6;
      eg_percent = 60 + round * 10;
      if (round >= 2) begin
        auto_policy = POLICY_VERIFY;
        auto_dest_max = 3;
        auto_traffic = 1;
      end
      while (first.held_copies > 1 || second.held_copies > 1 || rel_holding) begin
        step();
      end
      wait_ticks(30);
      auto_traffic = 0;
      eg_percent = 0;
      wait_for("descriptors", 1000);
      wait_for("reads", 1000);
      wait_ticks(100);
      verify_packet(first);
      verify_packet(second);
      wait_for("reads", 1000);
      check_free();

      // the last copies
      eg_percent = 80;
      release_packet(first);
      release_packet(second);
      while (!first.dead() || !second.dead()) begin
        step();
      end
      eg_percent = 0;
      wait_for("reads", 1000);
      check_free();
      release_packet(witness);
      wait_for("releases", 1000);
      eg_target_bank = -1;
      eg_walk_weight = 1;
      eg_cell_weight = 1;
      pairing = PAIR_SAME_CHAIN;
    end
    drain();
    check_counters();
    finish_run($sformatf("%s, 4 rounds of count write-backs under reads", model_counts()));
  endtask

  // Each header taken since record_headers was set must be taken by the
  // time the packets before it have held the ingress for max(B + 1,
  // ceil(D / 2)) cycles each, counted from the first (requirements,
  // Throughput), while the bench offers every cell back to back. The
  // ingress queue may take a cell before its turn.
  function automatic void check_schedule(string what, int packets);
    int due;
    int lag;
    int late;
    int worst;
    if (header_ticks.size() != packets) begin
      fail($sformatf("%s: %0d headers taken, %0d sent", what, header_ticks.size(), packets));
    end
    due = header_ticks[0];
    late = 0;
    worst = 0;
    for (int k = 1; k < packets; k++) begin
      due += header_holds[k - 1];
      lag = header_ticks[k] - due;
      if (lag > 0) begin
        late++;
      end
      if (lag > worst) begin
        worst = lag;
      end
    end
    if (late > 0) begin
      fail($sformatf("%s: %0d of %0d headers taken late, by up to %0d cycles", what, late, packets - 1, worst));
    end
    $display("%s: %0d headers on the schedule over %0d cycles", what, packets,
             header_ticks[packets - 1] - header_ticks[0]);
  endfunction

  // The ingress rate behind full descriptor queues, with every bank empty: a
  // packet to every destination with a full body, one to every destination
  // without a body, and two to one destination, and then every pairing of
  // body cells and destination counts in random order. Each copy is
  // released 20 cycles after its descriptor and the queue manager takes
  // every pair.
  task automatic rate_checks();
    int body_set[$] = '{0, 1, 2, 3, 5, 8, 15, 16, 17, 31, 40};
    int dest_set[$] = '{1, 2, 3, 4, 5, 8, 15, 16, 17, 31, 32};
    int pairs[$];
    int pick;
    int swap;
    int delay_min;
    int delay_max;
    delay_min = release_delay_min;
    delay_max = release_delay_max;
    release_delay_min = 20;
    release_delay_max = 20;

    record_headers = 1;
    send_packet(997, '1);
    send_packet(1, '1);
    send_packet(257, rng.dest_set(1));
    send_packet(544, rng.dest_set(1));
    wait_for("descriptors", 2000);
    check_schedule("four packets", 4);
    drain();

    header_ticks.delete();
    header_holds.delete();
    foreach (body_set[b]) begin
      foreach (dest_set[d]) begin
        pairs.push_back(b * 100 + d);
      end
    end
    for (int i = pairs.size() - 1; i > 0; i--) begin
      pick = rng.range(0, i);
      swap = pairs[i];
      pairs[i] = pairs[pick];
      pairs[pick] = swap;
    end
    foreach (pairs[i]) begin
      send_packet(bytes_for(body_set[pairs[i] / 100]), rng.dest_set(dest_set[pairs[i] % 100]));
    end
    wait_for("descriptors", 8000);
    check_schedule("mixed stream", pairs.size());
    record_headers = 0;
    drain();
    check_counters();
    release_delay_min = delay_min;
    release_delay_max = delay_max;
  endtask

  // Releases of the queue manager against a stream of packets closed at
  // their header, to every destination: each closed packet's descriptors
  // are released inside the block. The queue manager's pairs must be taken
  // within a bound while the internal releases keep coming.
  localparam int QM_RELEASE_WAIT_LIMIT = 32;

  task automatic closed_release_checks();
    ipw_packet held[$];
    int closed_packets;
    int trunc_before;
    closed_packets = 150;
    desc_ready_mode = READY_RANDOM;
    desc_ready_percent = 100;
    for (int i = 0; i < 30; i++) begin
      send_packet(bytes_for(rng.range(0, 4)), rng.dest_set(rng.range(4, 16)), POLICY_HOLD);
    end
    wait_for("descriptors", 2000);
    foreach (model.live[i]) begin
      held.push_back(model.live[i]);
    end
    wait_ticks(20);
    rel_longest_wait = 0;

    trunc_before = model.drop_trunc;
    for (int i = 0; i < closed_packets; i++) begin
      send_packet(bytes_for(rng.range(1, 8)), '1, POLICY_DELAY, 0, 0, 0);
    end
    wait_ticks(100);
    foreach (held[i]) begin
      release_packet(held[i]);
    end
    foreach (held[i]) begin
      while (!held[i].dead()) begin
        if (in_queue.size() == 0) begin
          fail($sformatf("a queue manager's release offered at tick %0d still waits after the last closed packet",
                         rel_offer_tick));
        end
        step();
      end
    end
    if (rel_longest_wait > QM_RELEASE_WAIT_LIMIT) begin
      fail($sformatf("a queue manager's release waited %0d cycles, more than %0d", rel_longest_wait,
                     QM_RELEASE_WAIT_LIMIT));
    end
    wait_for("descriptors", 10 * 16 * closed_packets);
    if (model.drop_trunc - trunc_before != closed_packets) begin
      fail($sformatf("model counts %0d closed packets of %0d", model.drop_trunc - trunc_before, closed_packets));
    end
    drain();
    check_counters();
    $display("closed packets: %0d, the queue manager's releases taken within %0d cycles", closed_packets,
             rel_longest_wait);
  endtask

  initial begin
    started = 0;
    failed = 0;
    tick = 0;
    tick_limit = 40000;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    rng = new(longint'(seed) * 1000 + longint'(test_name.len()));
    start_run();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "collide": run_collide();
      "early_release": run_early_release();
      "walk_cross": run_walk_cross();
      "rewrite": run_rewrite();
      "edge": run_edge();
      "ring": run_ring();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "reset_both": run_reset_both();
      "count_wb": run_count_wb();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
