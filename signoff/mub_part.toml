# mub_part sign-off, hardened once and placed four times in mub_top
include = "signoff/mub_part.limits.toml"
design = "designs/mub_part.json"

[files]
synth = "build/flow/mub_part/results/asap7/mub_part/base/1_2_yosys.v"
odb = "build/flow/mub_part/results/asap7/mub_part/base/6_final.odb"
gds = "build/flow/mub_part/results/asap7/mub_part/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/mub_part.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/mub_part.sdc"]

[[macro]]
name = "fakeram_256x64"

# drive and load at every port, as at the top
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Partition port budgets, one set for NW, NE, SW and SE. Each port faces a
# corridor register of the top, so the outside is one short hop everywhere.
[[timing.port]]
name = ["rst_n", "in_valid", "in_data", "pg_gnt", "mem_rvalid", "mem_rdata", "cfg_timeout", "cfg_flush"]
input_ns = [0.020, 0.400]

[[timing.port]]
name = ["in_credit", "pg_req", "pg_seg", "pg_rel", "pg_dirty", "mem_req", "mem_we", "mem_addr", "mem_wdata", "sts_flushed", "sts_idle", "sts_batch"]
output_ns = [-0.025, 0.400]

# scan chains, wired straight to the top's scan ports: 40% of the period each way
[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0, 40]
output_pct = [0, 40]

# scan added after synthesis, compared in function
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into two chains after floorplan"
