// AXI4-Lite slave on clk_axi. It takes one write and one read at a time and
// hands an accepted write to the core domain by a toggle, which the core
// commits one clk edge later. Read data comes from a core-domain register
// that is loaded one AXI4-Lite cycle after the address is taken, from a
// core copy of the address taken half a cycle after it.
module ipw_axi_lite (
  input  logic clk_axi,
  input  logic axi_hold,
  input  logic axi_port_enable,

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
  output logic [1:0] s_axi_rresp,

  output logic write_toggle,
  output logic [9:0] write_word,
  output logic [31:0] write_data,
  output logic write_ok,
  output logic [9:0] read_word,
  output logic read_pending,
  input  logic [31:0] read_data,
  input  logic read_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic axi_rst_n;
  logic awready;
  logic wready;
  logic bvalid;
  logic arready;
  logic rvalid;
  logic address_held;
  logic data_held;
  logic strobes_full;
  logic read_done;

  logic accept_address;
  logic accept_data;
  logic address_now;
  logic data_now;
  logic commit;
  logic address_next;
  logic data_next;
  logic bvalid_next;
  logic rvalid_next;
  logic [9:0] commit_word;
  logic commit_strobes_full;
  logic commit_ok;
  logic accept_read;

  // address decode
  function automatic logic writable(input logic [9:0] word);
    return (word == 10'd1) || (word[9:6] == 4'b0001);
  endfunction

  // reset from the port or the core hold
  assign axi_rst_n = s_axi_aresetn && !axi_hold;

  // write channel
  assign accept_address = s_axi_awvalid && awready;
  assign accept_data = s_axi_wvalid && wready;
  assign address_now = address_held || accept_address;
  assign data_now = data_held || accept_data;
  assign commit = address_now && data_now;
  assign commit_word = address_held ? write_word : s_axi_awaddr[11:2];
  assign commit_strobes_full = data_held ? strobes_full : (s_axi_wstrb == 4'hF);
  assign commit_ok = writable(commit_word) && commit_strobes_full;

  assign address_next = address_now && !commit;
  assign data_next = data_now && !commit;
  assign bvalid_next = commit || (bvalid && !s_axi_bready);

  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      bvalid <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
    end else begin
      address_held <= address_next;
      data_held <= data_next;
      bvalid <= bvalid_next;
      awready <= !address_next && !bvalid_next;
      wready <= !data_next && !bvalid_next;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (accept_address) begin
      write_word <= s_axi_awaddr[11:2];
    end
    if (accept_data) begin
      write_data <= s_axi_wdata;
      strobes_full <= (s_axi_wstrb == 4'hF);
    end
    if (commit) begin
      write_ok <= commit_ok;
      s_axi_bresp <= commit_ok ? OKAY : SLVERR;
    end
  end

  // We give the toggle no reset, so a write accepted before an AXI4-Lite
  // reset is still committed and no reset can look like a new write.
  // It only stops while this side is in reset.
  always_ff @(posedge clk_axi) begin
    if (axi_rst_n && commit) begin
      write_toggle <= !write_toggle;
    end
  end

  // read channel
  // The core copies the address on the clk edge halfway through the cycle
  // after it is taken, and loads the read register on the next clk_axi
  // edge, while read_pending is high. The data is taken one cycle later,
  // while read_done is high, so every path from the address to the data is
  // one clk cycle long.
  assign accept_read = s_axi_arvalid && arready;
  assign rvalid_next = read_done || (rvalid && !s_axi_rready);

  always_ff @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      read_pending <= 1'b0;
      read_done <= 1'b0;
      rvalid <= 1'b0;
      arready <= 1'b0;
    end else begin
      read_pending <= accept_read;
      read_done <= read_pending;
      rvalid <= rvalid_next;
      arready <= !accept_read && !read_pending && !rvalid_next;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (accept_read) begin
      read_word <= s_axi_araddr[11:2];
    end
    if (read_done) begin
      s_axi_rdata <= read_data;
      s_axi_rresp <= read_error ? SLVERR : OKAY;
    end
  end

  // gating during a core reset
  assign s_axi_awready = awready && axi_port_enable;
  assign s_axi_wready = wready && axi_port_enable;
  assign s_axi_bvalid = bvalid && axi_port_enable;
  assign s_axi_arready = arready && axi_port_enable;
  assign s_axi_rvalid = rvalid && axi_port_enable;

endmodule
