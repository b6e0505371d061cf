// Core-domain registers behind the AXI4-Lite port: control, status, drop
// counters, free counts and the rewrite table write path.
module ipw_registers
  import ipw_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic capture,
  input  logic clk_axi_high,

  input  logic write_toggle,
  input  logic [9:0] write_word,
  input  logic [31:0] write_data,
  input  logic write_ok,
  input  logic [9:0] read_word,
  input  logic read_pending,
  output logic [31:0] read_data,
  output logic read_error,

  output logic ingress_enable,

  input  logic drop_empty,
  input  logic drop_orphan,
  input  logic drop_trunc,
  input  logic bad_pointer,
  input  logic [NUM_BANKS-1:0] rel_drop,

  input  logic core_ready,
  input  logic packet_open,
  input  logic desc_empty,
  input  logic release_empty,

  input  logic [NUM_BANKS-1:0][BODY_INDEX_W:0] fr_body_count,
  input  logic [NUM_BANKS-1:0][HEAD_INDEX_W:0] fr_head_count,

  output logic table_write,
  output logic [DEST_NUM_W-1:0] table_write_dest,
  output logic [FIELD_W-1:0] table_write_entry,
  output logic [DEST_W-1:0] table_read_select,
  input  logic [FIELD_W-1:0] table_read_entry
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_DROP_EMPTY = 10'h004;
  localparam logic [9:0] WORD_DROP_ORPHAN = 10'h005;
  localparam logic [9:0] WORD_DROP_TRUNC = 10'h006;
  localparam logic [9:0] WORD_DROP_RELEASE = 10'h007;
  localparam logic [9:0] WORD_BAD_POINTER = 10'h008;
  localparam logic [31:0] ID_VALUE = {16'h4950, 8'd1, 8'(NUM_BANKS)};

  logic write_seen;
  logic commit;
  logic write_ctrl;
  logic write_rewrite;
  logic clear;
  logic [31:0] staging;
  logic [NUM_BANKS-1:0] release_dropped;
  logic [$clog2(NUM_BANKS+1)-1:0] release_drops;
  logic [15:0] count_drop_empty;
  logic [15:0] count_drop_orphan;
  logic [15:0] count_drop_trunc;
  logic [15:0] count_drop_release;
  logic [15:0] count_bad_pointer;
  logic [16:0] release_sum;
  logic counters_clear;
  logic drop_empty_seen;
  logic drop_orphan_seen;
  logic drop_trunc_seen;
  logic bad_pointer_seen;
  logic [NUM_BANKS-1:0][BODY_INDEX_W:0] free_body;
  logic [NUM_BANKS-1:0][HEAD_INDEX_W:0] free_head;
  logic [7:0][31:0] free_word;
  logic [9:0] read_address;
  logic [31:0] read_value;
  logic read_mapped;

  // The seen copy follows the toggle through a core reset, so the reset can
  // never look like a write.
  always_ff @(posedge clk) begin
    write_seen <= write_toggle;
  end

  assign commit = rst_n && (write_toggle != write_seen) && write_ok;
  assign write_ctrl = commit && (write_word == WORD_CTRL);
  assign write_rewrite = commit && (write_word[9:6] == 4'b0001);
  assign clear = write_ctrl && write_data[1];

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_enable <= 1'b1;
    end else if (write_ctrl) begin
      ingress_enable <= write_data[0];
    end
  end

  // rewrite staging and table write
  always_ff @(posedge clk) begin
    if (write_rewrite && !write_word[0]) begin
      staging <= write_data;
    end
  end

  assign table_write = write_rewrite && write_word[0];
  assign table_write_dest = write_word[5:1];
  assign table_write_entry = {write_data, staging};

  // read address
  // The address from the AXI4-Lite side is copied on the clk edge where
  // clk_axi falls, half a cycle after it is taken, together with the rewrite
  // table's row select decoded from it. Its paths into the read register,
  // through the table's 32-row multiplexer, then have a whole clk cycle
  // that starts at a core register; from the AXI4-Lite address flops they
  // missed by 313 ps after the tree and its repair.
  always_ff @(posedge clk) begin
    if (clk_axi_high) begin
      read_address <= read_word;
      for (int d = 0; d < DEST_W; d++) begin
        table_read_select[d] <= (read_word[5:1] == DEST_NUM_W'(d));
      end
    end
  end

  // dropped releases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_dropped <= '0;
    end else begin
      release_dropped <= rel_drop & {NUM_BANKS{capture}};
    end
  end

  always_comb begin
    release_drops = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      release_drops = release_drops + ($bits(release_drops))'(release_dropped[b]);
    end
  end

  assign release_sum = {1'b0, count_drop_release} + 17'(release_drops);

  // counter events and clear
  // The events come from both ends of the spine and the clear from the
  // AXI4-Lite commit, so both are registered here, next to the counters,
  // to keep the long wires off the increment and saturation logic.
  always_ff @(posedge clk) begin
    counters_clear <= !rst_n || clear;
    if (!rst_n) begin
      drop_empty_seen <= 1'b0;
      drop_orphan_seen <= 1'b0;
      drop_trunc_seen <= 1'b0;
      bad_pointer_seen <= 1'b0;
    end else begin
      drop_empty_seen <= drop_empty;
      drop_orphan_seen <= drop_orphan;
      drop_trunc_seen <= drop_trunc;
      bad_pointer_seen <= bad_pointer;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (counters_clear) begin
      count_drop_empty <= '0;
      count_drop_orphan <= '0;
      count_drop_trunc <= '0;
      count_drop_release <= '0;
      count_bad_pointer <= '0;
    end else begin
      if (drop_empty_seen && count_drop_empty != 16'hFFFF) begin
        count_drop_empty <= count_drop_empty + 1'b1;
      end
      if (drop_orphan_seen && count_drop_orphan != 16'hFFFF) begin
        count_drop_orphan <= count_drop_orphan + 1'b1;
      end
      if (drop_trunc_seen && count_drop_trunc != 16'hFFFF) begin
        count_drop_trunc <= count_drop_trunc + 1'b1;
      end
      count_drop_release <= release_sum[16] ? 16'hFFFF : release_sum[15:0];
      if (bad_pointer_seen && count_bad_pointer != 16'hFFFF) begin
        count_bad_pointer <= count_bad_pointer + 1'b1;
      end
    end
  end

  // free counts, one register away from the banks
  always_ff @(posedge clk) begin
    free_body <= fr_body_count;
    free_head <= fr_head_count;
  end

  for (genvar b = 0; b < 8; b++) begin : g_free
    if (b < NUM_BANKS) begin : g_bank
      assign free_word[b] = {9'd0, free_head[b], 7'd0, free_body[b]};
    end else begin : g_none
      assign free_word[b] = '0;
    end
  end

  // read mux
  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    if (read_address[9:6] == 4'b0001) begin
      read_value = read_address[0] ? table_read_entry[63:32] : table_read_entry[31:0];
    end else if (read_address[9:3] == 7'b0000010) begin
      read_value = free_word[read_address[2:0]];
    end else begin
      case (read_address)
        WORD_ID: read_value = ID_VALUE;
        WORD_CTRL: read_value[0] = ingress_enable;
        WORD_STATUS: read_value[3:0] = {release_empty, desc_empty, packet_open, core_ready};
        WORD_DROP_EMPTY: read_value[15:0] = count_drop_empty;
        WORD_DROP_ORPHAN: read_value[15:0] = count_drop_orphan;
        WORD_DROP_TRUNC: read_value[15:0] = count_drop_trunc;
        WORD_DROP_RELEASE: read_value[15:0] = count_drop_release;
        WORD_BAD_POINTER: read_value[15:0] = count_bad_pointer;
        default: read_mapped = 1'b0;
      endcase
    end
  end

  // We load the read register on the clk edge where clk_axi rises at the
  // end of the cycle after the address is taken, while read_pending is
  // still high, and hold it otherwise. The AXI4-Lite flops take it one
  // cycle later, when it cannot change, in simulation and in silicon alike.
  always_ff @(posedge clk) begin
    if (!clk_axi_high && read_pending) begin
      read_data <= read_value;
      read_error <= !read_mapped;
    end
  end

endmodule
