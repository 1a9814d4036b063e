include = "signoff/rrx_lane.limits.toml"
design = "designs/rrx_lane.json"
patience = 4

[files]
synth = "build/rrx_lane/1_synth.v"
odb = "build/rrx_lane/7_finish.odb"
gds = "build/rrx_lane/rrx_lane.gds"

# The lane is tested where it stands, so the chip's frame buffers and pads are simulated too.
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

[[mode]]
name = "func"
sdc = ["constraints/rrx_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrx_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into two chains after global placement"

# PORT BUDGETS
# Every port meets a chip register at the lane's port corner, which keeps 3.0 ns of the period.
[[timing.port]]
name = "*"
input_ns = [0.15, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[allow]]
what = "unread_input"
names = ["smp_i[0]", "smp_i[1]", "smp_i[2]", "smp_q[0]", "smp_q[1]", "smp_q[2]"]
reason = "the front end takes the upper seven bits of each sample, as its specification section derives; the chip keeps the full 10-bit bus for the digitizer"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the lane has no clock mux or reset bypass of its own; the chip's reset synchronizers take scan_mode, and the port keeps the lane's scan ports uniform"
