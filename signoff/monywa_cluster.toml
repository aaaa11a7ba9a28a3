include = "signoff/monywa_cluster.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/monywa_cluster/base/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/monywa_cluster/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/monywa_cluster/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/monywa_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/monywa_cluster_shift.sdc"]

# The specification gives drivers and budgets for the functional mode. The
# clocks take the ports' driver in both modes, and in the shift mode the
# functional ports keep their functional budgets, since the registers behind
# them are still timed.
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "irq_*"
modes = ["shift"]
input_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fabric_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fabric_out*"
modes = ["shift"]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes its scan twin after the floorplan and the chains are stitched by location; the RTL leaves scan_in unread and ties scan_out low"

[power]
mode = "func"
workload = "test=workload"
