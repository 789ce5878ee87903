include = ["signoff/rsu_compact.limits.toml", "signoff/rsu_compact.power.toml"]
name = "rsu_compact_m1"
design = "designs/rsu_compact_m1.json"

# The first metal stepping of the compact derivative: the base's routed database with spare
# cells rewired in metal (make step-eco). Its reference netlist is the patched RTL synthesized.
[files]
synth = "build/rsu_compact_m1/synth/rsu.v"
def = "build/rsu_compact_m1/layout/final.def"
gds = "build/rsu_compact_m1/layout/final.gds"

# FROZEN
# A metal-only change: the base's cells, fill included, stand where they stood with their sizes,
# and the pins, outline, clock tree and ports are the base's.
[frozen]
start = "build/rsu_compact/layout/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree", "ports"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rsu_compact/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsu_compact/shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
reason = "asynchronous reset pins, each taken through the reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_control_cross.request*"]
reason = "CONTROL write request of the four-phase handshake, a level held until the core's acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_control_cross.enable_hold*", "u_reg_port.u_control_cross.clear_hold*"]
reason = "CONTROL data, loaded only as the request rises and held until it falls, and sampled by the core only on a new synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_control_cross.core_ack*", "u_reg_port.u_control_cross.core_enable*"]
reason = "acknowledge of the CONTROL handshake, and the core's enable read back through CONTROL"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.busy_launch*", "u_reg_port.error_launch*", "u_reg_port.core_running*"]
reason = "STATUS bits busy, framing error and core in reset, each a single bit from a core register"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_chunks_cross.gray[*"]
reason = "CHUNKS as a Gray count, taken by the register side only when two consecutive samples agree"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port is 32 bits wide, and the only writable register bits are CONTROL[1:0]"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"

# VIEWS
# The bump feed points are generated from the derivative's die and grid; the committed copy must match.
[[rebuilt]]
committed = "signoff/rsu_compact.power.toml"
built = "build/rsu_compact/layout/power_sources.toml"
