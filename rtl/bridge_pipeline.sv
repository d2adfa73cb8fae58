// Two register stages of the PCIe bridge buses between the west and east edges
module bridge_pipeline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] west_wr_data,
  input  logic [7:0]  west_wr_strb,
  input  logic [7:0]  west_wr_tag,
  input  logic        west_wr_valid,
  input  logic        west_wr_last,
  input  logic        west_wr_error,
  output logic        west_wr_credit,
  input  logic [63:0] west_rd_data,
  input  logic [7:0]  west_rd_strb,
  input  logic [7:0]  west_rd_tag,
  input  logic        west_rd_valid,
  input  logic        west_rd_last,
  input  logic        west_rd_error,
  output logic        west_rd_credit,
  output logic [63:0] east_wr_data,
  output logic [7:0]  east_wr_strb,
  output logic [7:0]  east_wr_tag,
  output logic        east_wr_valid,
  output logic        east_wr_last,
  output logic        east_wr_error,
  input  logic        east_wr_credit,
  output logic [63:0] east_rd_data,
  output logic [7:0]  east_rd_strb,
  output logic [7:0]  east_rd_tag,
  output logic        east_rd_valid,
  output logic        east_rd_last,
  output logic        east_rd_error,
  input  logic        east_rd_credit
);

  // Stage 1 is placed at the west edge and stage 2 at the east edge. The
  // credits run the other way, so their first register belongs to stage 2.
  logic [63:0] stage1_wr_data;
  logic [7:0]  stage1_wr_strb;
  logic [7:0]  stage1_wr_tag;
  logic        stage1_wr_valid;
  logic        stage1_wr_last;
  logic        stage1_wr_error;
  logic        stage1_wr_credit;
  logic [63:0] stage1_rd_data;
  logic [7:0]  stage1_rd_strb;
  logic [7:0]  stage1_rd_tag;
  logic        stage1_rd_valid;
  logic        stage1_rd_last;
  logic        stage1_rd_error;
  logic        stage1_rd_credit;
  logic [63:0] stage2_wr_data;
  logic [7:0]  stage2_wr_strb;
  logic [7:0]  stage2_wr_tag;
  logic        stage2_wr_valid;
  logic        stage2_wr_last;
  logic        stage2_wr_error;
  logic        stage2_wr_credit;
  logic [63:0] stage2_rd_data;
  logic [7:0]  stage2_rd_strb;
  logic [7:0]  stage2_rd_tag;
  logic        stage2_rd_valid;
  logic        stage2_rd_last;
  logic        stage2_rd_error;
  logic        stage2_rd_credit;

  // payload of stage 1, no reset
  always_ff @(posedge clk) begin
    stage1_wr_data <= west_wr_data;
    stage1_wr_strb <= west_wr_strb;
    stage1_wr_tag <= west_wr_tag;
    stage1_wr_last <= west_wr_last;
    stage1_wr_error <= west_wr_error;
    stage1_rd_data <= west_rd_data;
    stage1_rd_strb <= west_rd_strb;
    stage1_rd_tag <= west_rd_tag;
    stage1_rd_last <= west_rd_last;
    stage1_rd_error <= west_rd_error;
  end

  // payload of stage 2, no reset
  always_ff @(posedge clk) begin
    stage2_wr_data <= stage1_wr_data;
    stage2_wr_strb <= stage1_wr_strb;
    stage2_wr_tag <= stage1_wr_tag;
    stage2_wr_last <= stage1_wr_last;
    stage2_wr_error <= stage1_wr_error;
    stage2_rd_data <= stage1_rd_data;
    stage2_rd_strb <= stage1_rd_strb;
    stage2_rd_tag <= stage1_rd_tag;
    stage2_rd_last <= stage1_rd_last;
    stage2_rd_error <= stage1_rd_error;
  end

  // bridge_rst_n comes from the bridge already synchronous to core_clk and is
  // timed as an input, so it clears the valid and credit bits at a clock edge.
  // A synchronizer here would hold them clear for two more cycles and lose the
  // beats and credits that the bridge sends right after its reset ends.

  // stage 1, west edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_wr_valid <= 1'b0;
      stage1_rd_valid <= 1'b0;
      stage1_wr_credit <= 1'b0;
      stage1_rd_credit <= 1'b0;
    end else begin
      stage1_wr_valid <= west_wr_valid;
      stage1_rd_valid <= west_rd_valid;
      stage1_wr_credit <= stage2_wr_credit;
      stage1_rd_credit <= stage2_rd_credit;
    end
  end

  // stage 2, east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_wr_valid <= 1'b0;
      stage2_rd_valid <= 1'b0;
      stage2_wr_credit <= 1'b0;
      stage2_rd_credit <= 1'b0;
    end else begin
      stage2_wr_valid <= stage1_wr_valid;
      stage2_rd_valid <= stage1_rd_valid;
      stage2_wr_credit <= east_wr_credit;
      stage2_rd_credit <= east_rd_credit;
    end
  end

  // east outputs
  assign east_wr_data = stage2_wr_data;
  assign east_wr_strb = stage2_wr_strb;
  assign east_wr_tag = stage2_wr_tag;
  assign east_wr_valid = stage2_wr_valid;
  assign east_wr_last = stage2_wr_last;
  assign east_wr_error = stage2_wr_error;
  assign east_rd_data = stage2_rd_data;
  assign east_rd_strb = stage2_rd_strb;
  assign east_rd_tag = stage2_rd_tag;
  assign east_rd_valid = stage2_rd_valid;
  assign east_rd_last = stage2_rd_last;
  assign east_rd_error = stage2_rd_error;

  // west credit outputs
  assign west_wr_credit = stage1_wr_credit;
  assign west_rd_credit = stage1_rd_credit;

endmodule
