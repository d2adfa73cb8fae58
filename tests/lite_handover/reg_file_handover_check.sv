// Write hand-over of the register file's front end, bound into reg_file below
module reg_file_handover_check
  import xhc_model_pkg::*;
(
  input logic        lite_clk,
  input logic        core_rst_n,
  input logic        s_axil_awvalid,
  input logic        s_axil_awready,
  input logic [15:0] s_axil_awaddr,
  input logic        s_axil_wvalid,
  input logic        s_axil_wready,
  input logic [31:0] s_axil_wdata,
  input logic        request_toggle,
  input logic [15:2] request_addr,
  input logic [31:0] request_wdata
);

  // The toggle hands a write to the core, which acts on the address and data registers. Only when
  // both already hold the write at the edge where the toggle moves is the write taken by one
  // register, so that a lite reset meeting that edge cannot move the toggle without them. The
  // registers are sampled between edges, and the write's values in the cycle before its handshake.
  logic        toggle_before = 1'b0;
  logic [15:2] addr_before = '0;
  logic [31:0] wdata_before = '0;
  logic [15:2] offered_addr = '0;
  logic [31:0] offered_wdata = '0;
  bit          started = 0;
  bit          core_reset_seen = 0;
  int          checked = 0;
  int          violations = 0;

  always @(negedge core_rst_n) core_reset_seen = 1;

  always @(negedge lite_clk) begin
    if (started && !core_reset_seen && request_toggle !== toggle_before) begin
      checked++;
      if (request_addr !== addr_before || request_wdata !== wdata_before ||
          request_addr !== offered_addr || request_wdata !== offered_wdata) begin
        violations++;
        if (violations <= 3)
          miss($sformatf("write toggle of the register file moved with address %h data %h, which held %h %h before that edge; the write offered %h %h",
                         {request_addr, 2'b00}, request_wdata, {addr_before, 2'b00}, wdata_before,
                         {offered_addr, 2'b00}, offered_wdata));
      end
    end
    if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready) begin
      offered_addr = s_axil_awaddr[15:2];
      offered_wdata = s_axil_wdata;
    end
    started = 1;
    core_reset_seen = !core_rst_n;
    toggle_before = request_toggle;
    addr_before = request_addr;
    wdata_before = request_wdata;
  end

  final begin
    $display("write hand-overs checked %0d, moved with their address or data %0d", checked, violations);
  end

endmodule

// The one place where a bench names registers inside the RTL: request_toggle, request_addr and
// request_wdata of reg_file.
bind reg_file reg_file_handover_check u_handover_check (
  .lite_clk       (lite_clk),
  .core_rst_n     (core_rst_n),
  .s_axil_awvalid (s_axil_awvalid),
  .s_axil_awready (s_axil_awready),
  .s_axil_awaddr  (s_axil_awaddr),
  .s_axil_wvalid  (s_axil_wvalid),
  .s_axil_wready  (s_axil_wready),
  .s_axil_wdata   (s_axil_wdata),
  .request_toggle (request_toggle),
  .request_addr   (request_addr),
  .request_wdata  (request_wdata)
);
