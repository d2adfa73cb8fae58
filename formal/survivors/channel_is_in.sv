// Mover channel against the one whose is_in has no reset
`define CHANNEL_MITER channel_is_in
`define CHANNEL_GATE mover_channel_mutant
`include "channel_pair.svh"

  // Every use of is_in is qualified by busy, and a command loads it in the
  // edge that sets busy, so the copies may differ only while idle.
  always_comb begin
    is_in_while_busy: assert (!gold.busy || (gold.is_in == gate.is_in));
  end

  // state
  `include "mover_channel_state.svh"

endmodule
