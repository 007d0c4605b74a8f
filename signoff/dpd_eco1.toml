include = "signoff/dpd.limits.toml"
design = "designs/dpd_eco1.json"

# Release 1.2, the blank release guard made in metal alone on release 1.1's base layers
[files]
synth = "build/eco1/synth/dpd.v"
def = "build/eco1/final/dpd.def"
gds = "build/eco1/final/dpd.gds"

# Only the metal above the base layers may change, and the power straps on M8 and M9 stay as they are
[frozen]
start = "build/release_1.1/build/flow/final/dpd.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "release 1.2 is a metal-only change order on the base layers of release 1.1, rebuilt from its commit by make start-1.1"

# Guard after a blank, in clk_core cycles
[[goal]]
figure = "bench_guard_cycles"
min = 1
max = 1

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout after global placement, and the change joins one spare flip-flop to a chain"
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
