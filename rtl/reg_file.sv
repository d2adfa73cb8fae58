// Register file of the engine behind its AXI4-Lite subordinate port. The front
// end runs on lite_clk and takes one access at a time, while every register
// sits on core_clk. A write crosses as a toggle in a front-end register, which
// holds for two core cycles: the core performs the write and copies the toggle
// at the next core edge, which is never a lite edge, and the front end answers
// when it sees the copy one core cycle later. A read captures the core's read
// multiplexer, built from level registers only, at a lite edge. An access that
// a core reset cuts off is answered with SLVERR.
module reg_file
  import xhc_pkg::*;
#(
  parameter int WALKERS = 4
) (
  input  logic                              lite_clk,
  input  logic                              lite_rst_n,
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              scan_en,
  input  logic [15:0]                       s_axil_awaddr,
  input  logic                              s_axil_awvalid,
  output logic                              s_axil_awready,
  input  logic [31:0]                       s_axil_wdata,
  input  logic [3:0]                        s_axil_wstrb,
  input  logic                              s_axil_wvalid,
  output logic                              s_axil_wready,
  output logic [1:0]                        s_axil_bresp,
  output logic                              s_axil_bvalid,
  input  logic                              s_axil_bready,
  input  logic [15:0]                       s_axil_araddr,
  input  logic                              s_axil_arvalid,
  output logic                              s_axil_arready,
  output logic [31:0]                       s_axil_rdata,
  output logic [1:0]                        s_axil_rresp,
  output logic                              s_axil_rvalid,
  input  logic                              s_axil_rready,
  output logic                              run,
  output logic                              doorbell_valid,
  output logic [5:0]                        doorbell_endpoint,
  output logic                              window_req_valid,
  input  logic                              window_req_ready,
  output logic                              window_req_write,
  output logic [7:0]                        window_req_index,
  output logic [63:0]                       window_req_wdata,
  input  logic                              window_rsp_valid,
  input  logic [63:0]                       window_rsp_data,
  input  logic                              walkers_busy,
  input  logic                              link_in_reset,
  input  logic [NUM_INTERRUPTERS-1:0]       ring_full,
  input  logic [NUM_INTERRUPTERS-1:0]       ring_error,
  output logic [NUM_INTERRUPTERS-1:0][15:0] erst_size,
  output logic [NUM_INTERRUPTERS-1:0][63:6] erst_base,
  output logic [NUM_INTERRUPTERS-1:0]       erst_start,
  output logic [NUM_INTERRUPTERS-1:0][63:4] erdp,
  output logic [NUM_INTERRUPTERS-1:0][15:0] imod_interval,
  input  logic [NUM_INTERRUPTERS-1:0]       interrupt_set,
  output logic [NUM_INTERRUPTERS-1:0]       irq,
  output logic                              halted,
  output logic                              context_busy,
  output logic                              test_start,
  output logic [3:0]                        test_check,
  input  logic                              test_busy,
  input  logic [31:0]                       test_status,
  input  logic [31:0]                       test_fail
);

  // word offsets in the control page (0x0000) and in each interrupter's page
  localparam logic [2:0] OFFSET_CTRL = 3'd0;
  localparam logic [2:0] OFFSET_STATUS = 3'd1;
  localparam logic [2:0] OFFSET_CONFIG = 3'd2;
  localparam logic [2:0] OFFSET_CTX_INDEX = 3'd4;
  localparam logic [2:0] OFFSET_CTX_CMD = 3'd5;
  localparam logic [2:0] OFFSET_CTX_DATA_LO = 3'd6;
  localparam logic [2:0] OFFSET_CTX_DATA_HI = 3'd7;
  localparam logic [2:0] OFFSET_MBIST_CTRL = 3'd0;
  localparam logic [2:0] OFFSET_MBIST_STATUS = 3'd1;
  localparam logic [2:0] OFFSET_MBIST_FAIL = 3'd2;
  localparam logic [2:0] OFFSET_IMAN = 3'd0;
  localparam logic [2:0] OFFSET_IMOD = 3'd1;
  localparam logic [2:0] OFFSET_ERSTSZ = 3'd2;
  localparam logic [2:0] OFFSET_ERSTBA_LO = 3'd4;
  localparam logic [2:0] OFFSET_ERSTBA_HI = 3'd5;
  localparam logic [2:0] OFFSET_ERDP_LO = 3'd6;
  localparam logic [2:0] OFFSET_ERDP_HI = 3'd7;

  // AXI responses
  localparam logic [1:0] AXI_OKAY = 2'b00;
  localparam logic [1:0] AXI_SLVERR = 2'b10;

  // The front end belongs to the AXI4-Lite reset, so a response once raised
  // stays until its handshake whatever the core does. Only the ready signals
  // also drop at once with the core reset. The write toggle and its copy are
  // cleared together by the core reset alone, and the front end learns of that
  // reset from core_down and answers the access that it cut off with SLVERR.
  // A lite reset may clear write_accept in the setup window of the handshake
  // edge. The toggle alone then decides whether the write reaches the core:
  // address, data and strobe test were loaded at the edge before, and their
  // gates stay shut at the handshake edge, so a lite reset cannot fake a write.
  logic accept_rst_n;
  logic core_down;

  assign accept_rst_n = lite_rst_n & core_rst_n;

  always_ff @(posedge lite_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_down <= 1'b1;
    end else begin
      core_down <= 1'b0;
    end
  end

  // front end, lite_clk
  logic        write_accept;
  logic        access_started;
  logic        read_pending;
  logic        write_waiting;
  logic        prefer_read;
  logic        request_toggle;
  logic        request_seen;
  logic [15:2] request_addr;
  logic [31:0] request_wdata;
  logic        request_full_strobe;
  logic        front_idle;
  logic        start_write;
  logic        start_read;
  logic        full_strobe;
  logic        write_acked;
  logic [31:0] read_data;

  assign front_idle = !access_started && !read_pending && !write_waiting && !s_axil_bvalid && !s_axil_rvalid;
  assign start_write = front_idle && s_axil_awvalid && s_axil_wvalid && !(s_axil_arvalid && prefer_read);
  assign start_read = front_idle && s_axil_arvalid && !start_write;
  assign full_strobe = s_axil_wstrb == 4'hF;
  assign write_acked = write_waiting && (core_down || request_seen == request_toggle);

  // Ready is raised for one cycle only after valid is seen, so the handshake
  // always completes on the next lite_clk edge.
  always_ff @(posedge lite_clk or negedge accept_rst_n) begin
    if (!accept_rst_n) begin
      write_accept <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      write_accept <= start_write;
      s_axil_arready <= start_read;
    end
  end

  // The cycle after a start is never idle, even when a lite reset clears the
  // ready signals in it, so that no gate of the request opens at the handshake
  // edge. Like the toggle, this is cleared by the core reset alone.
  always_ff @(posedge lite_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_started <= 1'b0;
    end else begin
      access_started <= start_write || start_read;
    end
  end

  // responses
  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      read_pending <= 1'b0;
      write_waiting <= 1'b0;
      prefer_read <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_bresp <= AXI_OKAY;
      s_axil_rresp <= AXI_OKAY;
    end else begin
      read_pending <= s_axil_arready;

      if (write_accept) begin
        prefer_read <= 1'b1;
      end else if (s_axil_arready) begin
        prefer_read <= 1'b0;
      end

      if (write_accept && request_full_strobe) begin
        write_waiting <= 1'b1;
      end else if (write_acked) begin
        write_waiting <= 1'b0;
      end

      // A write is done when the core has copied its toggle. A core reset in
      // the meantime clears toggle and copy, so it is caught by core_down.
      if (write_accept && !request_full_strobe) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= AXI_OKAY;
      end else if (write_acked) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= core_down ? AXI_SLVERR : AXI_OKAY;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end

      if (read_pending) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp <= core_down ? AXI_SLVERR : AXI_OKAY;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge lite_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_toggle <= 1'b0;
    end else if (write_accept && request_full_strobe) begin
      request_toggle <= !request_toggle;
    end
  end

  // request address, loaded at the start, since valid holds the payload
  logic address_clk;

  clock_gate u_address_gate (
    .clk          (lite_clk),
    .enable       (start_write | start_read),
    .test_enable  (scan_en),
    .gated_clk    (address_clk)
  );

  always_ff @(posedge address_clk) begin
    request_addr <= start_write ? s_axil_awaddr[15:2] : s_axil_araddr[15:2];
  end

  // write data and strobe test, loaded at the start
  logic wdata_clk;

  clock_gate u_wdata_gate (
    .clk          (lite_clk),
    .enable       (start_write),
    .test_enable  (scan_en),
    .gated_clk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    request_wdata <= s_axil_wdata;
    request_full_strobe <= full_strobe;
  end

  // read data
  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk          (lite_clk),
    .enable       (read_pending),
    .test_enable  (scan_en),
    .gated_clk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    s_axil_rdata <= core_down ? 32'd0 : read_data;
  end

  assign s_axil_awready = write_accept;
  assign s_axil_wready = write_accept;

  // write toggle, core_clk
  logic write_request;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_toggle;
    end
  end

  assign write_request = request_toggle != request_seen;

  // address decode
  logic                        control_page;
  logic                        test_page;
  logic                        doorbell_page;
  logic                        interrupter_page;
  logic [2:0]                  offset;
  logic [1:0]                  interrupter;
  logic                        write_ctrl;
  logic                        write_ctx_index;
  logic                        write_ctx_cmd;
  logic                        write_ctx_data_low;
  logic                        write_ctx_data_high;
  logic                        write_doorbell;
  logic [NUM_INTERRUPTERS-1:0] write_iman;
  logic [NUM_INTERRUPTERS-1:0] write_imod;
  logic [NUM_INTERRUPTERS-1:0] write_erstsz;
  logic [NUM_INTERRUPTERS-1:0] write_erstba_low;
  logic [NUM_INTERRUPTERS-1:0] write_erstba_high;
  logic [NUM_INTERRUPTERS-1:0] write_erdp_low;
  logic [NUM_INTERRUPTERS-1:0] write_erdp_high;

  assign control_page = request_addr[15:5] == 11'h000;
  assign test_page = request_addr[15:5] == 11'h001;
  assign doorbell_page = request_addr[15:8] == 8'h10;
  assign interrupter_page = request_addr[15:7] == 9'h040;
  assign offset = request_addr[4:2];
  assign interrupter = request_addr[6:5];

  assign write_ctrl = write_request && control_page && offset == OFFSET_CTRL;
  assign write_ctx_index = write_request && control_page && offset == OFFSET_CTX_INDEX;
  assign write_ctx_cmd = write_request && control_page && offset == OFFSET_CTX_CMD;
  assign write_ctx_data_low = write_request && control_page && offset == OFFSET_CTX_DATA_LO;
  assign write_ctx_data_high = write_request && control_page && offset == OFFSET_CTX_DATA_HI;
  assign write_doorbell = write_request && doorbell_page;

  // memory self-test start, taken or refused by the test's controller, with
  // CHECK, GROUP and READ
  assign test_start = write_request && test_page && offset == OFFSET_MBIST_CTRL && request_wdata[0];
  assign test_check = request_wdata[4:1];

  always_comb begin
    for (int i = 0; i < NUM_INTERRUPTERS; i++) begin
      write_iman[i] = write_request && interrupter_page && interrupter == 2'(i) && offset == OFFSET_IMAN;
      write_imod[i] = write_request && interrupter_page && interrupter == 2'(i) && offset == OFFSET_IMOD;
      write_erstsz[i] = write_request && interrupter_page && interrupter == 2'(i) && offset == OFFSET_ERSTSZ;
      write_erstba_low[i] = write_request && interrupter_page && interrupter == 2'(i) && offset == OFFSET_ERSTBA_LO;
      write_erstba_high[i] = write_request && interrupter_page && interrupter == 2'(i) && offset == OFFSET_ERSTBA_HI;
      write_erdp_low[i] = write_request && interrupter_page && interrupter == 2'(i) && offset == OFFSET_ERDP_LO;
      write_erdp_high[i] = write_request && interrupter_page && interrupter == 2'(i) && offset == OFFSET_ERDP_HI;
    end
  end

  // control and doorbells
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run <= 1'b0;
      doorbell_valid <= 1'b0;
    end else begin
      // CTRL is ignored while the memory self-test runs, so RUN stays 0
      if (write_ctrl && !test_busy) begin
        run <= request_wdata[0];
      end

      doorbell_valid <= write_doorbell;
    end
  end

  logic doorbell_clk;

  clock_gate u_doorbell_gate (
    .clk          (core_clk),
    .enable       (write_doorbell),
    .test_enable  (scan_en),
    .gated_clk    (doorbell_clk)
  );

  always_ff @(posedge doorbell_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      doorbell_endpoint <= '0;
    end else begin
      doorbell_endpoint <= request_addr[7:2];
    end
  end

  // context window
  logic [7:0]  context_index;
  logic [63:0] context_data;
  logic        context_write_command;
  logic        context_read_command;
  logic        context_done;
  logic        index_load;
  logic        data_low_load;
  logic        data_high_load;

  // CTX_INDEX and CTX_DATA are held while a command is in flight, because
  // they drive the request to the context store.
  assign context_write_command = write_ctx_cmd && !context_busy && !test_busy && request_wdata == 32'd1;
  assign context_read_command = write_ctx_cmd && !context_busy && !test_busy && request_wdata == 32'd2;
  assign context_done = (window_req_valid && window_req_ready && window_req_write) || window_rsp_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      context_busy <= 1'b0;
      window_req_valid <= 1'b0;
      window_req_write <= 1'b0;
    end else begin
      if (context_write_command || context_read_command) begin
        context_busy <= 1'b1;
        window_req_valid <= 1'b1;
        window_req_write <= context_write_command;
      end else begin
        if (context_done) begin
          context_busy <= 1'b0;
        end
        if (window_req_ready) begin
          window_req_valid <= 1'b0;
        end
      end
    end
  end

  // context index
  logic index_clk;

  assign index_load = write_ctx_index && !context_busy;

  clock_gate u_index_gate (
    .clk          (core_clk),
    .enable       (index_load),
    .test_enable  (scan_en),
    .gated_clk    (index_clk)
  );

  always_ff @(posedge index_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      context_index <= '0;
    end else begin
      context_index <= request_wdata[7:0];
    end
  end

  // context data, each half loaded by a read response or by its own register write
  logic data_low_clk;
  logic data_high_clk;

  assign data_low_load = window_rsp_valid || (write_ctx_data_low && !context_busy);
  assign data_high_load = window_rsp_valid || (write_ctx_data_high && !context_busy);

  clock_gate u_data_low_gate (
    .clk          (core_clk),
    .enable       (data_low_load),
    .test_enable  (scan_en),
    .gated_clk    (data_low_clk)
  );

  clock_gate u_data_high_gate (
    .clk          (core_clk),
    .enable       (data_high_load),
    .test_enable  (scan_en),
    .gated_clk    (data_high_clk)
  );

  always_ff @(posedge data_low_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      context_data[31:0] <= '0;
    end else begin
      context_data[31:0] <= window_rsp_valid ? window_rsp_data[31:0] : request_wdata;
    end
  end

  always_ff @(posedge data_high_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      context_data[63:32] <= '0;
    end else begin
      context_data[63:32] <= window_rsp_valid ? window_rsp_data[63:32] : request_wdata;
    end
  end

  assign window_req_index = context_index;
  assign window_req_wdata = context_data;

  // interrupters
  logic [NUM_INTERRUPTERS-1:0]       interrupt_pending;
  logic [NUM_INTERRUPTERS-1:0]       interrupt_enable;
  logic [NUM_INTERRUPTERS-1:0]       interrupter_error;
  logic [NUM_INTERRUPTERS-1:0][31:0] erdp_high_written;

  // A new interrupt or error wins over a write-1-to-clear in the same cycle.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      interrupt_pending <= '0;
      interrupt_enable <= '0;
      interrupter_error <= '0;
      irq <= '0;
      erst_start <= '0;
    end else begin
      for (int i = 0; i < NUM_INTERRUPTERS; i++) begin
        interrupt_pending[i] <= interrupt_set[i] || (interrupt_pending[i] && !(write_iman[i] && request_wdata[0]));
        interrupter_error[i] <= ring_error[i] || (interrupter_error[i] && !(write_iman[i] && request_wdata[2]));
        irq[i] <= interrupt_enable[i] && (interrupt_pending[i] || interrupter_error[i]);
        erst_start[i] <= write_erstba_high[i];

        if (write_iman[i]) begin
          interrupt_enable[i] <= request_wdata[1];
        end
      end
    end
  end

  // interrupter registers, each behind its own clock gate
  for (genvar i = 0; i < NUM_INTERRUPTERS; i++) begin : g_interrupter
    logic imod_clk;
    logic erstsz_clk;
    logic erstba_low_clk;
    logic erstba_high_clk;
    logic erdp_high_clk;
    logic erdp_clk;

    clock_gate u_imod_gate (
      .clk          (core_clk),
      .enable       (write_imod[i]),
      .test_enable  (scan_en),
      .gated_clk    (imod_clk)
    );

    clock_gate u_erstsz_gate (
      .clk          (core_clk),
      .enable       (write_erstsz[i]),
      .test_enable  (scan_en),
      .gated_clk    (erstsz_clk)
    );

    clock_gate u_erstba_low_gate (
      .clk          (core_clk),
      .enable       (write_erstba_low[i]),
      .test_enable  (scan_en),
      .gated_clk    (erstba_low_clk)
    );

    clock_gate u_erstba_high_gate (
      .clk          (core_clk),
      .enable       (write_erstba_high[i]),
      .test_enable  (scan_en),
      .gated_clk    (erstba_high_clk)
    );

    clock_gate u_erdp_high_gate (
      .clk          (core_clk),
      .enable       (write_erdp_high[i]),
      .test_enable  (scan_en),
      .gated_clk    (erdp_high_clk)
    );

    clock_gate u_erdp_gate (
      .clk          (core_clk),
      .enable       (write_erdp_low[i]),
      .test_enable  (scan_en),
      .gated_clk    (erdp_clk)
    );

    always_ff @(posedge imod_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        imod_interval[i] <= '0;
      end else begin
        imod_interval[i] <= request_wdata[15:0];
      end
    end

    always_ff @(posedge erstsz_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        erst_size[i] <= '0;
      end else begin
        erst_size[i] <= request_wdata[15:0];
      end
    end

    always_ff @(posedge erstba_low_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        erst_base[i][31:6] <= '0;
      end else begin
        erst_base[i][31:6] <= request_wdata[31:6];
      end
    end

    always_ff @(posedge erstba_high_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        erst_base[i][63:32] <= '0;
      end else begin
        erst_base[i][63:32] <= request_wdata;
      end
    end

    always_ff @(posedge erdp_high_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        erdp_high_written[i] <= '0;
      end else begin
        erdp_high_written[i] <= request_wdata;
      end
    end

    // ERDP is updated whole when its low word is written, so the writer
    // never sees a new high word beside an old low word.
    always_ff @(posedge erdp_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        erdp[i] <= '0;
      end else begin
        erdp[i] <= {erdp_high_written[i], request_wdata[31:4]};
      end
    end
  end

  // read multiplexer
  logic [31:0] status_word;
  logic [31:0] config_word;

  assign halted = !run && !walkers_busy;
  assign status_word = {20'd0, interrupter_error, ring_full, 2'd0, link_in_reset, halted};
  assign config_word = {16'd0, 8'(NUM_ENDPOINTS), 4'(NUM_INTERRUPTERS), 4'(WALKERS)};

  always_comb begin
    read_data = '0;
    if (control_page) begin
      case (offset)
        OFFSET_CTRL: read_data[0] = run;
        OFFSET_STATUS: read_data = status_word;
        OFFSET_CONFIG: read_data = config_word;
        OFFSET_CTX_INDEX: read_data[7:0] = context_index;
        OFFSET_CTX_CMD: read_data[0] = context_busy;
        OFFSET_CTX_DATA_LO: read_data = context_data[31:0];
        OFFSET_CTX_DATA_HI: read_data = context_data[63:32];
        default: read_data = '0;
      endcase
    end else if (test_page) begin
      case (offset)
        OFFSET_MBIST_STATUS: read_data = test_status;
        OFFSET_MBIST_FAIL: read_data = test_fail;
        default: read_data = '0;
      endcase
    end else if (interrupter_page) begin
      case (offset)
        OFFSET_IMAN: read_data[2:0] = {interrupter_error[interrupter], interrupt_enable[interrupter], interrupt_pending[interrupter]};
        OFFSET_IMOD: read_data[15:0] = imod_interval[interrupter];
        OFFSET_ERSTSZ: read_data[15:0] = erst_size[interrupter];
        OFFSET_ERSTBA_LO: read_data[31:6] = erst_base[interrupter][31:6];
        OFFSET_ERSTBA_HI: read_data = erst_base[interrupter][63:32];
        OFFSET_ERDP_LO: read_data[31:4] = erdp[interrupter][31:4];
        OFFSET_ERDP_HI: read_data = erdp_high_written[interrupter];
        default: read_data = '0;
      endcase
    end
  end

endmodule
