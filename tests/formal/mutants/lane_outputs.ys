# CORE WITH THE LANE AS A BLACKBOX
read_verilog -sv cells.v
read_verilog -lib core/lane/rrx_lane.v
read_verilog -sv core/chip/brno_rrx_core.v core/chip/rrx_burst_arbiter.v core/chip/rrx_clock_divider.v core/chip/rrx_clocks_resets.v core/chip/rrx_context_bank.v core/chip/rrx_context_host_port.v core/chip/rrx_context_lane_port.v core/chip/rrx_context_store.v core/chip/rrx_crc32.v core/chip/rrx_event_counter.v core/chip/rrx_frame_queue.v core/chip/rrx_frame_unit.v core/chip/rrx_marker_search.v core/chip/rrx_output_port.v core/chip/rrx_registers.v core/chip/rrx_ring_bridge.v core/chip/rrx_ring_node.v core/chip/rrx_sample_capture.v core/chip/rrx_sample_fifo.v core/chip/rrx_swap_sequencer.v
read_verilog -sv core/lib/rrx_clock_gate.v core/lib/rrx_clock_mux.v core/lib/rrx_reset_sync.v core/lib/rrx_sram_256x64.v core/lib/rrx_sram_512x32.v core/lib/rrx_sync.v
hierarchy -top brno_rrx_core
proc
flatten
opt_clean

# FORWARD CONE OF LANE 0
# The cone runs through logic and clock-gate latches and stops at every flop.
select -set cone c:lanes[0].lane %co1 %co*:-$adff,$dff,$dffe,$adffe,$aldff,$sdff,$sdffe[Q]
select -set flops @cone t:$*dff* %i
select -set reset_nets @flops %ci1:+[ARST] w:* %i

# CHECKS
select -assert-min 1 @flops
select -assert-none @flops t:$adff t:$adffe %u %d
select -assert-count 1 @reset_nets
select -assert-count 1 @reset_nets %ci1 c:* %i c:*core_sync.*bypass* %i
select -assert-none @cone o:* %i
select -assert-none @cone t:RM_* %i
tee -o lane_outputs.txt select -count @flops
