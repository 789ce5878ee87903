include = ["signoff/rsu.limits.toml", "signoff/rsu.power.toml"]
name = "rsu_b0"
design = "design.json"

# B0 is the ECO of the routed A0 database (make eco). Other copies are given with
# -D eco_dir=FOLDER and -D a0_dir=FOLDER.
[vars]
eco_dir = "build/eco"
a0_dir = "build/layout"

[files]
synth = "build/synth/rsu.v"
def = "$eco_dir/final.def"
gds = "$eco_dir/final.gds"

# MODES
# B0's hold uncertainty of 10 ps and data transition limit of 110 ps are set in these files.
# The limits file, shared with A0, states 5 ps and 150 ps, and an included file cannot be
# tightened here, so sign-off holds B0 to the tighter values through the SDC it reads.
[[mode]]
name = "func"
sdc = ["constraints/b0/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/b0/shift.sdc"]

# FROZEN
# The clock tree, ports, pins and their order, the outline and the logic are A0's. Only sizes
# and buffers may differ. The macros' places have no kind here: checks/cells_moved.py holds them.
[frozen]
start = "$a0_dir/final.def"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline", "logic"]

# At most 3% of A0's standard cells may move. A0's sign-off counts 95,146 placed cells, which
# leaves out fill, decap and taps, and the twelve macros are not among them, so all 95,146 are
# standard cells and 3% is 2,854.
[[goal]]
figure = "cells_moved"
max = 2854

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
# The bump feed points are generated from the die and the grid; the committed copy must match.
[[rebuilt]]
committed = "signoff/rsu.power.toml"
built = "build/layout/power_sources.toml"
