# Coromandel-DPD implementation, for both grades

# The flow's build folder, which -D flow=FOLDER moves to a trial's
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/dpd.v"
def = "$flow/final/dpd.def"
gds = "$flow/final/dpd.gds"

# Pins, pin order, outline and the power straps above M7 stay those of release 1.1, rebuilt from its commit by
# make start-1.1, so that the block drops into either chip in place of release 1.2
[frozen]
start = "build/release_1.1/build/flow/final/dpd.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "release 2.0 builds the base layers anew for the 1.2288 GS/s grade and keeps the chip's view of release 1.1"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout after global placement"

# Resets arrive with the data of their own edge
[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = "rst_fab_n"
modes = ["func"]
input_ns = [0.0, 1.125]

# Scan ports, chain 7 on clk_fab
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 1.125]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 1.125]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.400]

# Driver and load of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# Handshake between the AHB slave and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ahb_slave.crossing_request", "u_control.u_core_access.crossing_acknowledge"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_core_access.core_in_reset"]
reason = "core reset state, a level that the minimum reset length holds for 16 clk_core cycles"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb_slave.crossing_address", "u_control.u_ahb_slave.crossing_write", "u_control.u_ahb_slave.crossing_data"]
reason = "held stable in clk_fab registers while the request is high; the core takes them on an enable from the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_core_access.crossing_error", "u_control.u_core_access.crossing_read_data"]
reason = "held stable in clk_core registers while the acknowledge is high; the slave takes them on the synchronized acknowledge"

# Inputs that the function does not read
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes every transfer with HTRANS[1] high and serves a sequential transfer as a single one, so HTRANS[0] carries no information"
