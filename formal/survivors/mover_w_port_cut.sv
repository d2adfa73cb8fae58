// Data mover against the mover whose W port select has no reset, with the
// channels and port engines cut out
`define MOVER_MITER mover_w_port_cut
`include "mover_pair.svh"

  // state
  `include "data_mover_state.svh"

  // The W port select may differ only while no burst is being sent.
  always_comb begin
    w_port_while_busy: assert (!gold.w_busy || (gold.w_port == gate.w_port));
  end

  // Both cases are reached: a port 1 burst, and the copies apart out of reset.
  always_comb begin
    port1_burst: cover (gold.w_busy && gold.w_port && dw_wready);
    w_port_apart: cover (rst_n && (gold.w_port != gate.w_port));
  end

  // outputs
  // W data and strobes are compared only with wvalid, because the AXI manager
  // takes them only then (axi_w_data proves it).
  always_comb begin
    outputs_same: assert (original == mutated);
    if (original.dw_wvalid) begin
      w_data_same: assert ((original_wdata == mutated_wdata) && (original_wstrb == mutated_wstrb));
    end
  end

endmodule
