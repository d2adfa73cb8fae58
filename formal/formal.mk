# Proofs that the surviving mutants of the sign-off cannot be seen at their units' outputs

BUILD ?= build/xhc_engine
THREADS ?= 4

FORMAL_DIR ?= $(BUILD)/formal
MUTANTS := tests/cases/mutants

comma := ,

# $(call prove,FOLDER,PROOF,OPTIONS): one proof of formal/survivors in its own folder
prove = THREADS=$(THREADS) formal/prove.sh $(FORMAL_DIR)/$(1) $(2) $(3)

.PHONY: prove-survivors prove-survivors-bad prove-walker-channel prove-walker-park prove-channel-ready \
	prove-axi-w-data prove-mover-w-port prove-out-packet-issued

# neighbours
prove-walker-channel:
	$(call prove,walker_channel,walker_channel)

prove-axi-w-data:
	$(call prove,axi_w_data,axi_w_data,--state axi_manager copy_a copy_b WALKERS=4 "" "")

# mutant 1: park_start's state term stuck at 1
prove-walker-park:
	$(call prove,walker_park,walker_park,--patch $(MUTANTS)/walker_park_start.patch ring_walker \
	  --state ring_walker gold gate INDEX=3$(comma)WALKERS=4 "" "")

# mutant 4: w_port without its reset, proved in groups of registers
MOVER_GROUPS := "channels=g_channel port0_in=g_port[0].u_in port0_out=g_port[0].u_out \
	port1_in=g_port[1].u_in port1_out=g_port[1].u_out"

prove-mover-w-port:
	$(call prove,mover_w_port,mover_w_port,--patch $(MUTANTS)/mover_w_port_reset.patch data_mover \
	  --state data_mover gold gate WALKERS=4 w_port $(MOVER_GROUPS))

# mutant 30: packet_issued of the OUT engines without its reset, in the whole mover
prove-out-packet-issued:
	$(call prove,out_packet_issued,out_packet_issued,--patch $(MUTANTS)/out_packet_issued_reset.patch out_engine \
	  --parent data_mover --state data_mover gold gate WALKERS=4 packet_issued $(MOVER_GROUPS))

# mutant 106: busy stuck at 0 in the channel's move_ready
prove-channel-ready:
	$(call prove,channel_ready,channel_ready,--patch $(MUTANTS)/channel_move_ready.patch mover_channel \
	  --state ring_walker gold.walker gate.walker INDEX=3$(comma)WALKERS=4 "" "" \
	  --state mover_channel gold.channel gate.channel "" "" "")

# Survivors of the clock-gated RTL of release 1.1
.PHONY: prove-round-robin-index prove-reader-output-valid prove-channel-is-in

# mutant 95: bit 0 of the idle grant index set, at the mover's four requesters
# and the AXI manager's six
prove-round-robin-index:
	$(call prove,round_robin_index,round_robin_index,--patch $(MUTANTS)/round_robin_index_default.patch round_robin \
	  --state round_robin gold gate N=4 "" "")

# mutant 8: output_valid set when the IN buffer's reader takes nothing, where
# it is set already
prove-reader-output-valid:
	$(call prove,reader_output_valid,reader_output_valid,--patch $(MUTANTS)/reader_output_valid_hold.patch packet_reader \
	  --state packet_reader gold gate STOPS=0 "" "")

# mutant 93: is_in of the channel without its reset
prove-channel-is-in:
	$(call prove,channel_is_in,channel_is_in,--patch $(MUTANTS)/channel_is_in_reset.patch mover_channel \
	  --state mover_channel gold gate "" is_in "")

# Mutants 4 and 30 on the clock-gated RTL. The mover's channels and port
# engines are cut out of both copies: they share free outputs, and every input
# that the copies give them must agree. What is left is the mover's own logic
# and, for mutant 30, the OUT engines. The channels are then proved to ignore
# packet_issued while abort is high, which is the one input left loose.
# One task at a time, since a k-induction task runs two solvers.
CUT_THREADS ?= 1
ISSUED_LOOSE := g_channel[0].u_channel.packet_issued g_channel[1].u_channel.packet_issued \
	g_channel[2].u_channel.packet_issued g_channel[3].u_channel.packet_issued

prove_cut = THREADS=$(CUT_THREADS) formal/prove.sh $(FORMAL_DIR)/$(1) $(2) $(3)

.PHONY: prove-mover-w-port-cut prove-out-packet-issued-cut prove-cut-bad

prove-mover-w-port-cut:
	$(call prove_cut,mover_w_port_cut,mover_w_port_cut,--patch $(MUTANTS)/mover_w_port_reset.patch data_mover \
	  --cut "mover_channel out_engine in_engine" "" --state data_mover gold gate WALKERS=4 w_port "")

prove-out-packet-issued-cut:
	$(call prove_cut,channel_issued_abort,channel_issued_abort,--state mover_channel gold gate "" "" "" \
	  --task prove --task cover)
	$(call prove_cut,out_packet_issued_cut,out_packet_issued_cut,--patch $(MUTANTS)/out_packet_issued_reset.patch out_engine \
	  --parent data_mover --cut "mover_channel in_engine" "$(ISSUED_LOOSE)" --state data_mover gold gate WALKERS=4 packet_issued "")

# Bad inputs of the cut proofs: the W busy flag without its reset, the
# channels' packet_issued checked like every other unit input, and channels
# whose packet_issued may differ at any time.
prove-cut-bad:
	$(call refuse,$(call prove_cut,mover_w_busy_cut_bad,mover_w_port_cut,--patch $(MUTANTS)/mover_w_busy_reset.patch data_mover \
	  --cut "mover_channel out_engine in_engine" "" --state data_mover gold gate WALKERS=4 w_busy "" --task prove),$(FORMAL_DIR)/mover_w_busy_cut_bad.log,\[mover_w_port_cut_prove\] summary: +failed assertion mover_w_port_cut.outputs_same)
	$(call refuse,$(call prove_cut,out_packet_issued_tight_bad,out_packet_issued_cut,--patch $(MUTANTS)/out_packet_issued_reset.patch out_engine \
	  --parent data_mover --cut "mover_channel in_engine" "" --state data_mover gold gate WALKERS=4 packet_issued "" --task prove),$(FORMAL_DIR)/out_packet_issued_tight_bad.log,\[out_packet_issued_cut_prove\] summary: +failed assertion .*unit input g_channel\[[0-3]\]\.u_channel\.packet_issued)
	$(call refuse,$(call prove_cut,channel_issued_any_bad,channel_issued_abort,--state mover_channel gold gate "" "" "" \
	  --task any_issued),$(FORMAL_DIR)/channel_issued_any_bad.log,\[channel_issued_abort_any_issued\] summary: +failed assertion)

# Every proof, and all of them even where one fails. The first makefile read
# is the one that includes this file.
prove-survivors:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k \
	  prove-walker-channel prove-axi-w-data prove-walker-park prove-channel-ready prove-mover-w-port-cut \
	  prove-out-packet-issued-cut prove-round-robin-index prove-reader-output-valid prove-channel-is-in

# Bad inputs. The walker's line stuck at 0 stops a stalled IN TRB from
# parking, and the mover's W busy flag without its reset can raise wvalid out
# of reset. Both show at the outputs. The mover runs its bounded check alone,
# since its induction tasks would outlast the timeout on a bad input as well.
prove-survivors-bad: prove-cut-bad
	$(call refuse,$(call prove,walker_park_bad,walker_park,--patch $(MUTANTS)/walker_park_start_zero.patch ring_walker \
	  --state ring_walker gold gate INDEX=3$(comma)WALKERS=4 "" ""),$(FORMAL_DIR)/walker_park_bad.log,\[walker_park_bmc\] summary: +failed assertion walker_park.outputs_same)
	$(call refuse,$(call prove,mover_w_busy_bad,mover_w_port,--patch $(MUTANTS)/mover_w_busy_reset.patch data_mover \
	  --state data_mover gold gate WALKERS=4 w_busy $(MOVER_GROUPS) --task bmc),$(FORMAL_DIR)/mover_w_busy_bad.log,\[mover_w_port_bmc\] summary: +failed assertion mover_w_port.outputs_same)
	$(call refuse,$(call prove,round_robin_index_bad,round_robin_index,--patch $(MUTANTS)/round_robin_untaken.patch round_robin \
	  --state round_robin gold gate N=4 "" ""),$(FORMAL_DIR)/round_robin_index_bad.log,\[round_robin_index_bmc\] summary: +failed assertion round_robin_index.outputs_same)
	$(call refuse,$(call prove,reader_output_valid_bad,reader_output_valid,--patch $(MUTANTS)/reader_output_valid_take.patch packet_reader \
	  --state packet_reader gold gate STOPS=0 "" ""),$(FORMAL_DIR)/reader_output_valid_bad.log,\[reader_output_valid_bmc\] summary: +failed assertion reader_output_valid.outputs_same)
	$(call refuse,$(call prove,channel_port_bad,channel_is_in,--patch $(MUTANTS)/channel_port_reset.patch mover_channel \
	  --state mover_channel gold gate "" is_in ""),$(FORMAL_DIR)/channel_port_bad.log,\[channel_is_in_bmc\] summary: +failed assertion channel_is_in.outputs_same)
