include = "signoff/rrx_lane.limits.toml"
design = "designs/rrx_lane.json"
patience = 4

[files]
synth = "build/rrx_lane/1_synth.v"
odb = "build/rrx_lane/7_finish.odb"
gds = "build/rrx_lane/rrx_lane.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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
