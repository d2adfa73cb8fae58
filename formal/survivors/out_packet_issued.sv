// Data mover against the mover whose OUT engines hold packet_issued through reset
`define MOVER_MITER out_packet_issued
`include "mover_pair.svh"

  // state
  `include "data_mover_state.svh"

  // The mutated packet_issued may differ from the original only while the
  // link is down. The channels take no packet event then, and the engine
  // loads the register again at the next clock.
  logic issued_agrees;

  assign issued_agrees = gold.abort || (gold.packet_issued == gate.packet_issued);

  // The state is proved alike in groups, one task each. Every task assumes
  // that all groups agreed one cycle earlier and proves its own group.
  logic same_state;
  logic same_state_before = 1'b1;

  assign same_state = data_mover_same && issued_agrees;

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
    issued_while_link_up: assert (issued_agrees);
  end
`endif

  // outputs
  // The outputs depend on the state of the same cycle, which the other tasks
  // prove. The bounded check asserts every group at once and assumes none.
`ifdef SAME_OUTPUTS
  always_comb begin
`ifndef BOUNDED
    assume (same_state);
`endif
    outputs_same: assert ((original == mutated) && (original_wdata == mutated_wdata)
                          && (original_wstrb == mutated_wstrb));
  end
`endif

endmodule
