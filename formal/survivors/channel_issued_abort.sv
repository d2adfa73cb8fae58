// Two mover channels whose packet_issued inputs may differ while abort is high
`define CHANNEL_MITER channel_issued_abort
`define CHANNEL_GATE mover_channel
`define CHANNEL_OTHER_ISSUED
`include "channel_pair.svh"

  // An OUT engine without the reset of packet_issued differs from the
  // original only while abort is high (out_packet_issued_cut). The bad input
  // drops this.
`ifndef ISSUED_ANY
  always_comb begin
    if (!abort) begin
      assume (other_issued == packet_issued);
    end
  end
`endif

  // a busy channel given different events
  always_comb begin
    issued_apart: cover (gold.busy && (packet_issued != other_issued));
  end

  // state
  `include "mover_channel_state.svh"

endmodule
