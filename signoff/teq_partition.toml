include = "signoff/teq_partition.limits.toml"
design = "designs/teq_partition.json"

[files]
synth = "build/flow/teq_partition/synth.v"
def = "build/flow/teq_partition/final.def"
gds = "build/flow/teq_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/teq_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/teq_partition.sdc"]

# scan is stitched after placement; functional mode holds it off
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched by location after placement, with lockup latches where a chain changes clock branch"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, open while the clock is low, between chain segments on different clock branches"

[[allow]]
what = "unread_input"
names = ["cfg_data[8]", "cfg_data[9]", "cfg_data[10]", "cfg_data[11]", "cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]"]
reason = "the configuration bus is 16 bits wide at every partition, and the partition's own registers take at most the low 8 bits"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Port budgets of the partition constraints, revised once from flat timing.
# The second figure is the share of the period that the top takes outside,
# the first the top's least delay outside (as a share of the functional
# period, which also bounds it in shift).
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rst_n"]
input_pct = [4.17, 25.5]
against = "mean"

[[timing.port]]
name = ["blk_data*", "blk_valid", "blk_start", "blk_cwords*", "blk_pass2", "blk_abort"]
input_pct = [4.17, 55.5]
against = "mean"

[[timing.port]]
name = ["blk_room"]
output_pct = [2.03, 43.0]
against = "mean"

[[timing.port]]
name = ["cfg_*"]
input_pct = [4.96, 52.0]
against = "mean"

[[timing.port]]
name = ["ext_gnt"]
input_pct = [4.28, 28.0]
against = "mean"

[[timing.port]]
name = ["ext_req", "ext_data*", "ext_valid", "ext_tag*"]
output_pct = [0.57, 39.5]
against = "mean"

[[timing.port]]
name = ["pri_*"]
input_pct = [2.93, 37.0]
against = "mean"

[[timing.port]]
name = ["dcs_take"]
input_pct = [3.72, 30.5]
against = "mean"

[[timing.port]]
name = ["dcs_ready", "dcs_data*", "dcs_valid"]
output_pct = [0.91, 49.0]
against = "mean"

[[timing.port]]
name = ["lms_ack"]
input_pct = [4.06, 26.0]
against = "mean"

[[timing.port]]
name = ["lms_valid", "lms_data*"]
output_pct = [0.46, 38.0]
against = "mean"

[[timing.port]]
name = ["sts_*"]
output_pct = [1.13, 47.0]
against = "mean"

[[timing.port]]
name = ["scan_en", "scan_in*"]
input_pct = [4.28, 31.5]
against = "mean"

# The scan outputs' least delay is -7 ps, below zero, so its share grows
# towards zero in the longer shift period. Zero bounds it in both modes.
[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 23.5]
against = "mean"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
against = "mean"
