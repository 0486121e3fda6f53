include = "signoff/mirror_top.limits.toml"
design = "designs/mirror_top.json"
patience = 4

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mirror_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mirror_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mirror_top.sdc"]

# Port environment of the top
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The tester drives and samples every port at 40% of the scan period
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Nothing outside drives or samples the chains in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]

# Hardened partition, eight copies
[[macro]]
name = "mirror_partition"
lef = "build/views/mirror_partition.lef"
gds = "build/partition/final.gds"
lib = { slow = "build/views/mirror_partition_ss.lib", typical = "build/views/mirror_partition_tt.lib", fast = "build/views/mirror_partition_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through mirror_reset_sync on each clock root"
