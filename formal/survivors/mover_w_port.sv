// Data mover against the mover whose W port select has no reset
`define MOVER_MITER mover_w_port
`include "mover_pair.svh"

  // state
  `include "data_mover_state.svh"

  // The W port select may differ only while no burst is being sent.
  logic w_port_agrees;

  assign w_port_agrees = !gold.w_busy || (gold.w_port == gate.w_port);

  // The state is proved alike in groups, one task each, because the whole
  // unit at once is too large for the solver. Each task assumes that all
  // groups agreed one cycle earlier and proves its own group in the cycle
  // after, which by induction over the cycles proves them all.
  logic same_state;
  logic same_state_before = 1'b1;

  assign same_state = data_mover_same && w_port_agrees;

  always_ff @(posedge clk) begin
    same_state_before <= same_state;
  end

`ifndef BOUNDED
  always_comb begin
    assume (same_state_before);
  end
`endif

`ifdef SAME_REST
  always_comb begin
    w_port_while_busy: assert (w_port_agrees);
  end
`endif

  // outputs
  // W data and strobes are compared only with wvalid, because the AXI manager
  // takes them only then (axi_w_data proves it). The outputs depend on the
  // state of the same cycle, which the other tasks prove. The bounded check
  // asserts every group at once and assumes none.
`ifdef SAME_OUTPUTS
  always_comb begin
`ifndef BOUNDED
    assume (same_state);
`endif
    outputs_same: assert (original == mutated);
    if (original.dw_wvalid) begin
      w_data_same: assert ((original_wdata == mutated_wdata) && (original_wstrb == mutated_wstrb));
    end
  end
`endif

endmodule
