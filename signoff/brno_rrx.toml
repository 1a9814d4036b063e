include = "signoff/brno_rrx.limits.toml"
design = "designs/brno_rrx.json"
patience = 8

[files]
synth = "build/brno_rrx/1_synth.v"
odb = "build/brno_rrx/7_finish.odb"
gds = "build/brno_rrx/brno_rrx.gds"

# The pad cells' timing comes from the I/O library of each corner.
# The cells' timing comes from the installed kit's Liberty, revision 0.1.4, as in the flow, the
# lane's views and the flat timing check. Sign-off's own default for this kit is the flow
# scripts' platform copy, revision 0.1.3, whose input pins carry one capacitance where 0.1.4
# gives a range: on it the chip's worst func setup path at slow read 0.266 ns more slack than
# the flat check (brno_rrx_signoff_7), and the lane's 0.145 ns more (+0.153 against +0.008 ns
# on the lane of the clean build of commit 8234060).
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "rrx_lane"
lef = "build/rrx_lane/rrx_lane.lef"
gds = "build/rrx_lane/rrx_lane.gds"
lib = { slow = "build/rrx_lane/rrx_lane_slow.lib", typical = "build/rrx_lane/rrx_lane_typical.lib", fast = "build/rrx_lane/rrx_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/brno_rrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brno_rrx_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan, and after global placement the chip-level flops are stitched between the last lane's link flop and the scan_out pads"

# PORTS THAT THE LOCKED LIMITS DO NOT NAME
# Every budget counts from core_clk's edge at its pin. The board samples status at the next edge.
[[timing.port]]
name = "status*"
modes = ["func"]
output_ns = [0.0, 1.0]
load_ff = 10000

# The tester drives inputs 5 to 10 ns after the edge and strobes outputs 10 ns before the next one.
[[timing.port]]
name = "scan_in*"
input_ns = [5.0, 10.0]

[[timing.port]]
name = ["ring_dout", "scan_out*"]
load_ff = 10000

# In shift every register is on clk_core, and the tester holds the functional ports.
[[timing.port]]
name = ["smp_clk", "smp_data*", "ring_clk", "ring_din"]
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = ["out_valid", "out_data*"]
modes = ["shift"]
output_ns = [-1.5, 3.0]
load_ff = 10000

[[timing.port]]
name = ["ring_dout", "status*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10000

[[timing.port]]
name = "out_clk"
modes = ["shift"]
load_ff = 10000

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["slot_strobe"]
reason = "the schedule-slot strobe is asynchronous and goes through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, asserted asynchronously and released through one synchronizer per domain"

# Crossings of the ring bridge and the sample FIFO (register names as in the final netlist)
[[crossing]]
scheme = "synchroniser"
from = ["u_core.request", "u_core.ring_bridge.acknowledge", "u_core.sample_fifo.acknowledge_sync.data_in", "u_core.sample_fifo.clear_request", "u_core.sample_fifo.overflow_toggle", "u_core.sample_fifo.read_gray", "u_core.sample_fifo.write_gray"]
reason = "two-stage synchronizers: the ring bridge's request and acknowledge, and the sample FIFO's Gray pointers, clear request, clear acknowledge and overflow toggle"

[[crossing]]
scheme = "reset"
from = ["u_core.ring_bridge.core_ready"]
reason = "the core's ready flag rises once after the core's reset is released and enters clk_ring through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.sample_fifo.entry[*].value"]
to = ["u_core.sample_fifo.smp_i", "u_core.sample_fifo.smp_q"]
reason = "FIFO words, read in clk_core only from entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_core.reply_data", "u_core.reply_refused"]
to = ["u_core.ring_node.line"]
reason = "the core's reply, held while the acknowledge is high, and loaded into the ring line only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_core.ring_node.hold"]
reason = "the ring node's request word, held while its request is high, and read in clk_core only after the synchronized request"

# STATUS REGISTERS
# The five status registers are clocked ahead of the mean (the clock-tree stage's status lead), for
# the pin budget of status: the board samples it at the next edge at core_clk's pin, and the pad
# alone takes about 4.3 ns into 10 pF at the slow corner.
[[timing.offset]]
name = ["status_core[0]$_DFF_PN0_", "status_core[1]$_DFF_PN0_", "status_core[2]$_DFF_PN0_", "status_core[3]$_DFF_PN0_", "status_core[4]$_DFF_PN0_"]
reason = "status is timed from core_clk's pin, where the board samples it at the next edge, and its pad takes about 4.3 ns into 10 pF at the slow corner, so its registers are clocked ahead of the mean"

# OUTPUT PADS
# The output pads' Liberty caps their load at 2.1 to 2.6 pF, below every board load, while their tables reach 10 pF and more.
[[timing.macro_pin]]
name = ["pad_south_13_out_clk/pad", "pad_south_14_out_valid/pad", "pad_south_15_out_data_3/pad", "pad_south_16_out_data_2/pad", "pad_south_17_out_data_1/pad", "pad_south_18_out_data_0/pad", "pad_west_03_ring_dout/pad", "pad_north_03_status_0/pad", "pad_north_04_status_1/pad", "pad_north_08_status_2/pad", "pad_north_12_status_3/pad", "pad_north_13_status_4/pad", "pad_east_13_scan_out_0/pad", "pad_east_14_scan_out_1/pad"]
reason = "the board loads of the specification (10 pF) lie above the pads' stated limit but inside their delay tables"
