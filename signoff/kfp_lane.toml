# kfp_lane: sign-off of the lane partition
include = "signoff/kfp_lane.limits.toml"
design = "designs/kfp_lane.json"

[files]
synth = "build/kfp_lane/1_synth.v"
def   = "build/kfp_lane/final.def"
gds   = "build/kfp_lane/filled.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/kfp_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kfp_lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"         # image banks 0 and 1

# The lane is tested where it stands, in the top's testbench, which also
# instantiates the top's tables.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# The 512x64 view limits each data output to 6.4e-14 pF (the other shapes
# give 0.064 pF), which no wire meets. Each output drives its own capture
# register.
[[timing.macro_pin]]
name   = ["u_image_memory.g_bank*.u_bank.u_macro/A_DOUT*"]
reason = "the 512x64 Liberty limits A_DOUT to 6.4e-14 pF, against 0.064 pF for the other shapes, which no wire meets; each output drives one capture register"

# ----------------------------------------------------------------------------
# Port budgets, derived from the routed 1.0 design in doc/constraints.rst
# ----------------------------------------------------------------------------
# The stream inputs hold against data 0.1 ns ahead of the mean edge.
[[timing.port]]
name      = ["ray_valid", "img_valid"]
modes     = ["func"]
input_ns  = [-0.1, 4.25]                         # also the clock-gate enable, against the gate's early clock

[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.0, 3.0]                           # a reset tree on both sides of the boundary

[[timing.port]]
name      = ["ray_data*", "img_first", "img_data*", "cnt_ready"]
modes     = ["func"]
input_ns  = [-0.1, 5.25]                         # img_data from the image queue is the top's longest

[[timing.port]]
name      = ["ray_ready"]
modes     = ["func"]
output_ns = [0.0, 5.65]                          # the top's dispatch enables read it

[[timing.port]]
name      = ["img_ready"]
modes     = ["func"]
output_ns = [0.0, 4.65]

[[timing.port]]
name      = ["cnt_valid", "cnt_data*"]
modes     = ["func"]
output_ns = [0.0, 5.2]

[[timing.port]]
name       = ["test_mode", "scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement; the RTL declares the scan ports with outputs tied low"

# test_mode reaches the lane only for the top's reset bypass, which sits at
# the top, so the lane's own logic never reads it.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "declared for the scan interface; the lane has no reset synchroniser to bypass"

# ----------------------------------------------------------------------------
# Power and static IR drop at full load
# ----------------------------------------------------------------------------
# Power is taken over the sustained workload alone, from the first beat of
# the measured bins to the last count, so that the drop is judged at full
# load rather than averaged with the bring-up and drain of the run.
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
