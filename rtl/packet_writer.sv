// Write side of a packet buffer. Words go to the SRAM through one register
// stage, and the last word of a packet also writes a descriptor with the
// packet's end address. The descriptor pointer is published one cycle later,
// when the last word is in the SRAM, so the reader never sees a packet early.
// The OUT buffer's writer (RESERVED) serves an engine that reserves words and
// descriptors before it reads the data. There only a packet's last word waits
// for a free descriptor, and a last word marked drop takes the packet back:
// the write pointer returns to the packet's start and no descriptor is written.
module packet_writer #(
  parameter int RESERVED = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                wr_valid,
  output logic                wr_ready,
  output logic                wr_desc_ready,
  input  logic [31:0]         wr_data,
  input  logic                wr_last,
  input  logic                wr_drop,
  input  logic [17:0]         wr_desc,
  output logic [9:0]          write_count,
  output logic [2:0]          desc_count,
  output logic                sram_enable,
  output logic [8:0]          sram_addr,
  output logic [31:0]         sram_data,
  output logic [3:0][27:0]    desc_entries,
  output logic [2:0]          desc_write_gray,
  input  logic [2:0]          desc_read_gray,
  input  logic [9:0]          data_read_gray
);

  logic [9:0] write_pointer;
  logic [2:0] desc_pointer;
  logic accept;
  logic keep;
  logic [9:0] write_next;
  logic [2:0] desc_next;
  logic [9:0] data_read;
  logic [2:0] desc_read;
  logic [9:0] words_used;
  logic [2:0] descs_used;

  function automatic logic [9:0] gray_to_binary_10(logic [9:0] gray);
    logic [9:0] binary;
    for (int i = 0; i < 10; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  function automatic logic [2:0] gray_to_binary_3(logic [2:0] gray);
    logic [2:0] binary;
    for (int i = 0; i < 3; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  assign data_read = gray_to_binary_10(data_read_gray);
  assign desc_read = gray_to_binary_3(desc_read_gray);
  assign words_used = write_next - data_read;
  assign descs_used = desc_next - desc_read;
  assign desc_next = desc_pointer + 3'(keep & wr_last);

  assign write_count = write_pointer;
  assign desc_count = desc_pointer;

  // accept and drop
  if (RESERVED != 0) begin : g_reserved
    logic [9:0] packet_start;

    assign accept = wr_valid & wr_ready & (wr_desc_ready | ~wr_last);
    assign keep = accept & ~wr_drop;
    assign write_next = (accept & wr_drop) ? packet_start : write_pointer + 10'(keep);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        packet_start <= '0;
        wr_ready <= 1'b0;
        wr_desc_ready <= 1'b0;
      end else begin
        if (keep && wr_last) begin
          packet_start <= write_next;
        end
        wr_ready <= (words_used != 10'd512);
        wr_desc_ready <= (descs_used != 3'd4);
      end
    end
  end else begin : g_plain
    assign accept = wr_valid & wr_ready;
    assign keep = accept;
    assign write_next = write_pointer + 10'(accept);
    assign wr_desc_ready = wr_ready;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wr_ready <= 1'b0;
      end else begin
        wr_ready <= (words_used != 10'd512) & (descs_used != 3'd4);
      end
    end
  end

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      desc_pointer <= '0;
      desc_write_gray <= '0;
      sram_enable <= 1'b0;
    end else begin
      write_pointer <= write_next;
      desc_pointer <= desc_next;
      desc_write_gray <= desc_pointer ^ (desc_pointer >> 1);
      sram_enable <= keep;
    end
  end

  // SRAM input registers
  logic word_clk;

  clock_gate u_word_gate (
    .clk          (clk),
    .enable       (keep),
    .test_enable  (scan_en),
    .gated_clk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    sram_addr <= write_pointer[8:0];
    sram_data <= wr_data;
  end

  // descriptors
  logic [3:0] desc_clk;

  for (genvar entry = 0; entry < 4; entry++) begin : g_desc
    clock_gate u_desc_gate (
      .clk          (clk),
      .enable       (keep & wr_last & (desc_pointer[1:0] == 2'(entry))),
      .test_enable  (scan_en),
      .gated_clk    (desc_clk[entry])
    );

    always_ff @(posedge desc_clk[entry]) begin
      desc_entries[entry] <= {write_next, wr_desc};
    end
  end

endmodule
