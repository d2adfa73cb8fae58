// Dual-clock packet FIFO around one two-port 512x32 SRAM, port A on the core
// clock. Packets become visible to the reader through a four-entry descriptor
// FIFO whose Gray pointer crosses after the last word is written; the data read
// pointer crosses back for the full check. An IN buffer also passes a Gray count
// of the words written, so the core side sees the link's activity mid-packet. The core side runs on its own gated
// clock, enabled while it has a word to take, a write to finish or a packet to read.
// Either domain's reset clears both sides. In an OUT buffer the link side runs on
// the link's own reset, and a core reset only asks it to stop: the packet it is
// sending finishes, then it clears, and the core side leaves reset only after that.
// The memory self-test reaches both ports of the SRAM and compares each port's
// reads here, at the reader's DOUT register or, on the port that no function
// reads, at five registers of its own.
module packet_buffer
  import xhc_pkg::*;
#(
  parameter int CORE_WRITES = 1
) (
  input  logic        core_clk,
  input  logic        link_clk,
  input  logic        core_rst_n,
  input  logic        link_rst_n,
  input  logic        link_own_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        wr_valid,
  output logic        wr_ready,
  output logic        wr_desc_ready,
  input  logic [31:0] wr_data,
  input  logic        wr_last,
  input  logic        wr_drop,
  input  logic [31:0] wr_desc,
  output logic [9:0]  wr_count,
  output logic [9:0]  wr_read_gray,
  output logic [2:0]  wr_desc_count,
  output logic [2:0]  wr_desc_read_gray,
  output logic        wr_open,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [31:0] rd_data,
  output logic        rd_last,
  output logic [31:0] rd_desc,
  output logic        rd_first,
  output logic        core_empty,
  output logic [2:0]  rd_word_gray,
  input  logic        test_active,
  input  mbist_port_t core_test,
  input  mbist_expect_t core_expect,
  output logic        core_mismatch,
  input  mbist_port_t link_test,
  input  mbist_expect_t link_expect,
  output logic        link_mismatch
);

  logic core_gated_clk;
  logic core_enable;
  logic write_clk;
  logic write_rst_n;
  logic read_clk;
  logic read_rst_n;
  logic write_enable;
  logic [8:0] write_addr;
  logic [31:0] write_data;
  logic read_enable;
  logic [8:0] read_addr;
  logic [31:0] read_data;
  logic [3:0][27:0] desc_entries;
  logic [2:0] desc_write_gray;
  logic [2:0] desc_write_seen;
  logic [2:0] desc_read_gray;
  logic [9:0] data_read_gray;
  logic [12:0] read_pointers_seen;
  logic reader_busy;
  logic [17:0] read_desc;
  logic [31:0] port_a_rdata;
  logic [31:0] port_b_rdata;
  logic [31:0] read_capture;
  logic stop_request;
  logic read_cleared;

  // core clock gate
  clock_gate u_core_gate (
    .clk          (core_clk),
    .enable       (core_enable),
    .test_enable  (scan_en),
    .gated_clk    (core_gated_clk)
  );

  // The pointer synchronizers run on the ungated clocks, so a pointer that
  // moves on the far side can wake the core side.
  if (CORE_WRITES != 0) begin : g_core_writes
    logic buffer_reset_seen_n;
    logic link_cleared;
    logic link_cleared_seen;

    assign write_clk = core_gated_clk;
    assign read_clk = link_clk;
    assign read_rst_n = link_own_rst_n;
    assign core_enable = wr_valid | write_enable | test_active;

    // The core side is out of reset and every word written has been read, the
    // last word of every packet taken by the link, as far as the core side sees.
    logic [9:0] write_gray;

    assign write_gray = wr_count ^ (wr_count >> 1);
    assign core_empty = write_rst_n & ~wr_valid & ~write_enable & (write_gray == read_pointers_seen[9:0])
                      & (desc_write_gray == read_pointers_seen[12:10]);

    // The buffer reset reaches the link side as a request, synchronized again
    // because its reset synchronizer asserts without the clock. A packet can
    // still start in the two link cycles that the request takes to cross, and
    // it then finishes like any packet in flight.
    sync_bits #(
      .WIDTH  (1)
    ) u_stop_sync (
      .clk       (link_clk),
      .rst_n     (link_own_rst_n),
      .async_in  (link_rst_n),
      .sync_out  (buffer_reset_seen_n)
    );

    assign stop_request = ~buffer_reset_seen_n;

    // The link side has cleared since the buffer reset began. The flag drops
    // with the reset at once, so the core side cannot run ahead of the link
    // side, and it rises at the link side's first clear after the reset ends.
    always_ff @(posedge link_clk or negedge link_rst_n) begin
      if (!link_rst_n) begin
        link_cleared <= 1'b0;
      end else if (read_cleared) begin
        link_cleared <= 1'b1;
      end
    end

    sync_bits #(
      .WIDTH  (1)
    ) u_cleared_sync (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .async_in  (link_cleared),
      .sync_out  (link_cleared_seen)
    );

    // Test mode takes the flag out, so that scan controls the reset from its port.
    assign write_rst_n = core_rst_n & (link_cleared_seen | test_mode);
    assign wr_open = link_cleared_seen | test_mode;
    assign rd_word_gray = '0;

    sync_bits #(
      .WIDTH  (3)
    ) u_desc_sync (
      .clk       (link_clk),
      .rst_n     (link_own_rst_n),
      .async_in  (desc_write_gray),
      .sync_out  (desc_write_seen)
    );

    sync_bits #(
      .WIDTH  (13)
    ) u_read_sync (
      .clk       (core_clk),
      .rst_n     (write_rst_n),
      .async_in  ({desc_read_gray, data_read_gray}),
      .sync_out  (read_pointers_seen)
    );

    sram_2p_512x32 u_sram (
      .a_clk            (core_gated_clk),
      .a_enable         (write_enable),
      .a_write          (1'b1),
      .a_addr           (write_addr),
      .a_wdata          (write_data),
      .a_rdata          (port_a_rdata),
      .test_mode        (test_mode),
      .a_bist_enable    (core_test.enable),
      .a_bist_select    (core_test.select),
      .a_bist_write     (core_test.write),
      .a_bist_addr      (core_test.addr),
      .a_bist_pattern   (core_test.pattern),
      .b_clk            (link_clk),
      .b_enable         (read_enable),
      .b_write          (1'b0),
      .b_addr           (read_addr),
      .b_wdata          (32'd0),
      .b_rdata          (port_b_rdata),
      .b_bist_enable    (link_test.enable),
      .b_bist_select    (link_test.select),
      .b_bist_write     (link_test.write),
      .b_bist_addr      (link_test.addr),
      .b_bist_pattern   (link_test.pattern)
    );

    assign read_data = port_b_rdata;

    mbist_compare #(
      .WIDTH   (32),
      .REDUCE  (1'b1)
    ) u_core_compare (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .data          (port_a_rdata),
      .expect_value  (core_expect),
      .mismatch      (core_mismatch)
    );

    mbist_compare #(
      .WIDTH   (32),
      .REDUCE  (1'b0)
    ) u_link_compare (
      .clk           (link_clk),
      .rst_n         (link_own_rst_n),
      .data          (read_capture),
      .expect_value  (link_expect),
      .mismatch      (link_mismatch)
    );
  end else begin : g_link_writes
    assign write_clk = link_clk;
    assign write_rst_n = link_rst_n;
    assign wr_open = link_rst_n;
    assign read_clk = core_gated_clk;
    assign read_rst_n = core_rst_n;
    assign core_enable = reader_busy | test_active;
    assign core_empty = read_rst_n & ~reader_busy;
    assign stop_request = 1'b0;

    sync_bits #(
      .WIDTH  (3)
    ) u_desc_sync (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .async_in  (desc_write_gray),
      .sync_out  (desc_write_seen)
    );

    // Three bits are enough to show a change, because the link writes at most
    // two words in one core_clk cycle.
    logic [2:0] word_gray;

    always_ff @(posedge link_clk or negedge link_rst_n) begin
      if (!link_rst_n) begin
        word_gray <= '0;
      end else begin
        word_gray <= wr_count[2:0] ^ (wr_count[2:0] >> 1);
      end
    end

    sync_bits #(
      .WIDTH  (3)
    ) u_word_sync (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .async_in  (word_gray),
      .sync_out  (rd_word_gray)
    );

    sync_bits #(
      .WIDTH  (13)
    ) u_read_sync (
      .clk       (link_clk),
      .rst_n     (link_rst_n),
      .async_in  ({desc_read_gray, data_read_gray}),
      .sync_out  (read_pointers_seen)
    );

    sram_2p_512x32 u_sram (
      .a_clk            (core_gated_clk),
      .a_enable         (read_enable),
      .a_write          (1'b0),
      .a_addr           (read_addr),
      .a_wdata          (32'd0),
      .a_rdata          (port_a_rdata),
      .test_mode        (test_mode),
      .a_bist_enable    (core_test.enable),
      .a_bist_select    (core_test.select),
      .a_bist_write     (core_test.write),
      .a_bist_addr      (core_test.addr),
      .a_bist_pattern   (core_test.pattern),
      .b_clk            (link_clk),
      .b_enable         (write_enable),
      .b_write          (1'b1),
      .b_addr           (write_addr),
      .b_wdata          (write_data),
      .b_rdata          (port_b_rdata),
      .b_bist_enable    (link_test.enable),
      .b_bist_select    (link_test.select),
      .b_bist_write     (link_test.write),
      .b_bist_addr      (link_test.addr),
      .b_bist_pattern   (link_test.pattern)
    );

    assign read_data = port_a_rdata;

    mbist_compare #(
      .WIDTH   (32),
      .REDUCE  (1'b0)
    ) u_core_compare (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .data          (read_capture),
      .expect_value  (core_expect),
      .mismatch      (core_mismatch)
    );

    mbist_compare #(
      .WIDTH   (32),
      .REDUCE  (1'b1)
    ) u_link_compare (
      .clk           (link_clk),
      .rst_n         (link_rst_n),
      .data          (port_b_rdata),
      .expect_value  (link_expect),
      .mismatch      (link_mismatch)
    );
  end

  // write side
  packet_writer #(
    .RESERVED  (CORE_WRITES)
  ) u_writer (
    .clk              (write_clk),
    .rst_n            (write_rst_n),
    .scan_en          (scan_en),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_desc_ready    (wr_desc_ready),
    .wr_data          (wr_data),
    .wr_last          (wr_last),
    .wr_drop          (wr_drop),
    .wr_desc          (wr_desc[17:0]),
    .write_count      (wr_count),
    .desc_count       (wr_desc_count),
    .sram_enable      (write_enable),
    .sram_addr        (write_addr),
    .sram_data        (write_data),
    .desc_entries     (desc_entries),
    .desc_write_gray  (desc_write_gray),
    .desc_read_gray   (read_pointers_seen[12:10]),
    .data_read_gray   (read_pointers_seen[9:0])
  );

  // read side
  packet_reader #(
    .STOPS  (CORE_WRITES)
  ) u_reader (
    .clk              (read_clk),
    .rst_n            (read_rst_n),
    .scan_en          (scan_en),
    .stop_request     (stop_request),
    .rd_valid         (rd_valid),
    .rd_ready         (rd_ready),
    .rd_data          (rd_data),
    .rd_last          (rd_last),
    .rd_desc          (read_desc),
    .rd_first         (rd_first),
    .cleared          (read_cleared),
    .sram_enable      (read_enable),
    .sram_addr        (read_addr),
    .sram_data        (read_data),
    .sram_capture     (read_capture),
    .desc_entries     (desc_entries),
    .desc_write_gray  (desc_write_seen),
    .desc_read_gray   (desc_read_gray),
    .data_read_gray   (data_read_gray),
    .busy             (reader_busy)
  );

  assign rd_desc = {14'd0, read_desc};
  assign wr_read_gray = read_pointers_seen[9:0];
  assign wr_desc_read_gray = read_pointers_seen[12:10];

endmodule
