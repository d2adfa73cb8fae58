// Data mover against the mover whose OUT engines hold packet_issued through
// reset, with the channels and IN engines cut out
`define MOVER_MITER out_packet_issued_cut
`include "mover_pair.svh"

  // state
  `include "data_mover_state.svh"

  // The mutated packet_issued may differ from the original only while the
  // link is down. It reaches only the channels, which are cut out with this
  // input loose, and channel_issued_abort proves that they ignore it then.
  always_comb begin
    issued_while_link_up: assert (gold.abort || (gold.packet_issued == gate.packet_issued));
  end

  // Both cases are reached: a packet taken with the link up, and the copies
  // apart out of reset.
  always_comb begin
    issued_link_up: cover (!gold.abort && (gold.packet_issued != '0));
    issued_apart: cover (rst_n && (gold.packet_issued != gate.packet_issued));
  end

  // outputs
  always_comb begin
    outputs_same: assert ((original == mutated) && (original_wdata == mutated_wdata)
                          && (original_wstrb == mutated_wstrb));
  end

endmodule
