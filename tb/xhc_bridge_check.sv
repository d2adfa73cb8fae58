// Random traffic through the bridge pass-through, checked at exactly two core_clk cycles
module xhc_bridge_check
  import xhc_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic [63:0] w_wr_data,
  output logic [7:0]  w_wr_strb,
  output logic [7:0]  w_wr_tag,
  output logic        w_wr_valid,
  output logic        w_wr_last,
  output logic        w_wr_error,
  output logic [63:0] w_rd_data,
  output logic [7:0]  w_rd_strb,
  output logic [7:0]  w_rd_tag,
  output logic        w_rd_valid,
  output logic        w_rd_last,
  output logic        w_rd_error,
  input  logic        w_wr_credit,
  input  logic        w_rd_credit,
  input  logic [63:0] e_wr_data,
  input  logic [7:0]  e_wr_strb,
  input  logic [7:0]  e_wr_tag,
  input  logic        e_wr_valid,
  input  logic        e_wr_last,
  input  logic        e_wr_error,
  input  logic [63:0] e_rd_data,
  input  logic [7:0]  e_rd_strb,
  input  logic [7:0]  e_rd_tag,
  input  logic        e_rd_valid,
  input  logic        e_rd_last,
  input  logic        e_rd_error,
  output logic        e_wr_credit,
  output logic        e_rd_credit
);

  // {data, strb, tag, last, error} of both buses, then both valids, then both credits
  localparam int PAYLOAD = 2 * (64 + 8 + 8 + 2);

  logic [PAYLOAD-1:0] payload_history[2];
  logic [1:0] valid_history[2];
  logic [1:0] credit_history[2];
  logic reset_history[3];
  xhc_random rng = null;
  int history = 0;
  longint checked = 0;
  longint beats = 0;
  longint first_after_release = 0;
  bit offer_on_release = 0;
  int quiet = 0;

  initial begin
    {w_wr_data, w_wr_strb, w_wr_tag, w_wr_valid, w_wr_last, w_wr_error} = '0;
    {w_rd_data, w_rd_strb, w_rd_tag, w_rd_valid, w_rd_last, w_rd_error} = '0;
    e_wr_credit = 1'b0;
    e_rd_credit = 1'b0;
    payload_history[0] = '0;
    payload_history[1] = '0;
    valid_history[0] = '0;
    valid_history[1] = '0;
    credit_history[0] = '0;
    credit_history[1] = '0;
    foreach (reset_history[k]) reset_history[k] = 1'b0;
  end

  // bridge_rst_n is a synchronous input: what was sampled two edges ago with it high at that edge and
  // the next passes, anything else has been cleared
  always @(posedge clk) begin
    logic [PAYLOAD-1:0] payload_in;
    logic [PAYLOAD-1:0] payload_out;
    logic [1:0] valid_out;
    logic [1:0] credit_out;
    logic [1:0] valid_expect;
    logic [1:0] credit_expect;
    bit pass;
    if (model != null) begin
      if (rng == null) rng = new(base_seed * 16 + 4);
      payload_in = {w_wr_data, w_wr_strb, w_wr_tag, w_wr_last, w_wr_error,
                    w_rd_data, w_rd_strb, w_rd_tag, w_rd_last, w_rd_error};
      payload_out = {e_wr_data, e_wr_strb, e_wr_tag, e_wr_last, e_wr_error,
                     e_rd_data, e_rd_strb, e_rd_tag, e_rd_last, e_rd_error};
      valid_out = {e_wr_valid, e_rd_valid};
      credit_out = {w_wr_credit, w_rd_credit};
      pass = reset_history[1] && reset_history[0];
      valid_expect = pass ? valid_history[1] : 2'b00;
      credit_expect = pass ? credit_history[1] : 2'b00;
      if (history >= 2) begin
        // with the reset low at this edge the outputs may already be cleared
        if (!rst_n && (valid_out != 0 || credit_out != 0) &&
            (valid_out != valid_expect || credit_out != credit_expect))
          fail($sformatf("bridge valid %b credit %b while its reset is low, expected %b %b or cleared",
                         valid_out, credit_out, valid_expect, credit_expect));
        if (rst_n && (valid_out != valid_expect || credit_out != credit_expect))
          fail($sformatf("bridge valid %b credit %b, expected %b %b from two cycles earlier%s", valid_out, credit_out,
                         valid_expect, credit_expect, choose(reset_history[2], "", ", the first cycle after its reset")));
        if (rst_n && pass) begin
          if (payload_out !== payload_history[1])
            fail($sformatf("bridge payload differs from what was sent two cycles earlier: %h against %h",
                           payload_out, payload_history[1]));
          checked++;
          if (valid_out != 0) beats++;
          if (!reset_history[2] && valid_expect == 2'b11 && credit_expect == 2'b11) first_after_release++;
        end
      end
      payload_history[1] = payload_history[0];
      valid_history[1] = valid_history[0];
      credit_history[1] = credit_history[0];
      payload_history[0] = payload_in;
      valid_history[0] = {w_wr_valid, w_rd_valid};
      credit_history[0] = {e_wr_credit, e_rd_credit};
      reset_history[2] = reset_history[1];
      reset_history[1] = reset_history[0];
      reset_history[0] = rst_n;
      if (history < 2) history++;

      // new random traffic
      w_wr_data <= rng.next64();
      w_wr_strb <= 8'(rng.next64());
      w_wr_tag <= 8'(rng.next64());
      w_wr_valid <= rng.chance(60);
      w_wr_last <= rng.chance(30);
      w_wr_error <= rng.chance(5);
      w_rd_data <= rng.next64();
      w_rd_strb <= 8'(rng.next64());
      w_rd_tag <= 8'(rng.next64());
      w_rd_valid <= rng.chance(50);
      w_rd_last <= rng.chance(30);
      w_rd_error <= rng.chance(5);
      e_wr_credit <= rng.chance(40);
      e_rd_credit <= rng.chance(40);

      // A test of the pass-through's reset offers beats and credits on every bus while the reset is low,
      // so that the first cycle after it has them too. Other tests keep the buses quiet for a few cycles.
      if (!rst_n) quiet = offer_on_release ? 0 : 4;
      if (!rst_n && offer_on_release) begin
        w_wr_valid <= 1'b1;
        w_rd_valid <= 1'b1;
        e_wr_credit <= 1'b1;
        e_rd_credit <= 1'b1;
      end else if (quiet > 0) begin
        quiet--;
        w_wr_valid <= 1'b0;
        w_rd_valid <= 1'b0;
        e_wr_credit <= 1'b0;
        e_rd_credit <= 1'b0;
      end
    end
  end

endmodule
