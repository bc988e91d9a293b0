include = "signoff/tone_mapper.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tone_mapper/synth.v"
def = "build/tone_mapper/detail_place/design.def"

# Aged libraries written by the grade script
[[corner]]
name = "SS_eol"
lib = ["build/kit/lib/*_SS_eol.lib*"]

[[corner]]
name = "FF_eol"
lib = ["build/kit/lib/*_FF_eol.lib*"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "tone_partition"
lef = "build/tone_partition/abstract/tone_partition.lef"
lib = { SS_eol = "build/tone_partition/abstract/tone_partition_SS_eol.lib", TT = "build/tone_partition/abstract/tone_partition_TT.lib", FF_eol = "build/tone_partition/abstract/tone_partition_FF_eol.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tone_mapper.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tone_mapper.sdc"]

# Scan ports: the data budget in func, the shift budget in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Functional ports keep their budgets in shift
[[timing.port]]
name = "coded_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "precoder_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AHB-Lite signals that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "bursts are taken as single transfers, the protection bits are ignored, and SEQ and NONSEQ (BUSY and IDLE) are answered alike, as the interface specifies"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chain stitching are added after the floorplan; scan_out is gated by scan_en"

# Clock-domain crossings and asynchronous inputs
# The bus side of the AHB slave takes hresetn straight, because AHB-Lite releases it on an
# hclk edge and an access in the first cycle after the reset must be answered.
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_slave.*"]
modes = ["func"]
reason = "bus-side reset of the AHB slave, released on an hclk edge; from the reset state with the bus idle every flop reloads its reset value"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous resets, each synchronized in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_register_file.acknowledge", "u_register_file.core_irq", "u_reset_control.*"]
reason = "request and acknowledge of the register crossing, the interrupt level and the peer-in-reset flags, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address", "u_ahb_slave.request_data", "u_ahb_slave.request_write", "u_register_file.response_data", "u_register_file.response_error"]
reason = "held request and response bundles, loaded only while the other side waits and read only after the synchronized request or acknowledge"
