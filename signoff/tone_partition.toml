include = "signoff/tone_partition.limits.toml"
design = "designs/tone_partition.json"

[files]
synth = "build/synth/tone_partition/synth.v"
def = "build/tone_partition/final/design.def"
gds = "build/tone_partition/final/tone_partition.gds"

# Aged libraries written by the grade script
[[corner]]
name = "SS_eol"
lib = ["build/kit/lib/*_SS_eol.lib*"]

[[corner]]
name = "FF_eol"
lib = ["build/kit/lib/*_FF_eol.lib*"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# Tables of the top, simulated around the partition by the top's bench
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[allow]]
what = "unread_input"
names = ["job_iss[2]"]
reason = "the stream index within a user reaches 7 on the port, but only BCC users read it, and they have at most four streams"

[[mode]]
name = "func"
sdc = ["constraints/tone_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tone_partition.sdc"]

# Registered partition ports, 500 ps each way
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chain stitching are added after the floorplan; scan_out is gated by scan_en"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, synchronized by reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer in shift"

