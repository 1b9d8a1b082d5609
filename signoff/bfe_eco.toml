include = "signoff/bfe.limits.toml"
design = "build/eco/src/design.json"

# release 1.1: the lane-disable change on the routed release 1.0 layout
[files]
synth = "build/eco/synth/bfe.v"
def = "build/eco/flow/results/asap7/bfe/base/6_final.def"
gds = "build/eco/flow/results/asap7/bfe/base/6_final.gds"

[frozen]
start = "build/flow/results/asap7/bfe/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.0 is handed over, so the change adds cells in free sites and moves no released cell"

# no released cell moves, and the change adds at most twice the cells that
# its plan estimates
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400

# The block's M9 straps are fed from the chip's bumps. Each rail has a bump
# every 50 um in both directions, 25 um across the strip from the other
# rail's, and feeds the strap of its rail nearest to it at one point. The
# points follow the grid's strap pitch and the outline at 10 lanes.
[power]
sources.VDD = [
  ["M9", 29.28, 18.0], ["M9", 29.28, 68.0], ["M9", 29.28, 118.0],
  ["M9", 72.48, 18.0], ["M9", 72.48, 68.0], ["M9", 72.48, 118.0],
  ["M9", 126.48, 18.0], ["M9", 126.48, 68.0], ["M9", 126.48, 118.0],
  ["M9", 169.68, 18.0], ["M9", 169.68, 68.0], ["M9", 169.68, 118.0],
  ["M9", 223.68, 18.0], ["M9", 223.68, 68.0], ["M9", 223.68, 118.0],
  ["M9", 277.68, 18.0], ["M9", 277.68, 68.0], ["M9", 277.68, 118.0],
  ["M9", 320.88, 18.0], ["M9", 320.88, 68.0], ["M9", 320.88, 118.0],
  ["M9", 374.88, 18.0], ["M9", 374.88, 68.0], ["M9", 374.88, 118.0],
  ["M9", 428.88, 18.0], ["M9", 428.88, 68.0], ["M9", 428.88, 118.0],
  ["M9", 472.08, 18.0], ["M9", 472.08, 68.0], ["M9", 472.08, 118.0],
  ["M9", 526.08, 18.0], ["M9", 526.08, 68.0], ["M9", 526.08, 118.0],
]
sources.VSS = [
  ["M9", 48.28, 18.0], ["M9", 48.28, 68.0], ["M9", 48.28, 118.0],
  ["M9", 102.28, 18.0], ["M9", 102.28, 68.0], ["M9", 102.28, 118.0],
  ["M9", 145.48, 18.0], ["M9", 145.48, 68.0], ["M9", 145.48, 118.0],
  ["M9", 199.48, 18.0], ["M9", 199.48, 68.0], ["M9", 199.48, 118.0],
  ["M9", 253.48, 18.0], ["M9", 253.48, 68.0], ["M9", 253.48, 118.0],
  ["M9", 296.68, 18.0], ["M9", 296.68, 68.0], ["M9", 296.68, 118.0],
  ["M9", 350.68, 18.0], ["M9", 350.68, 68.0], ["M9", 350.68, 118.0],
  ["M9", 404.68, 18.0], ["M9", 404.68, 68.0], ["M9", 404.68, 118.0],
  ["M9", 447.88, 18.0], ["M9", 447.88, 68.0], ["M9", 447.88, 118.0],
  ["M9", 501.88, 18.0], ["M9", 501.88, 68.0], ["M9", 501.88, 118.0],
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The sign-off bench takes at most 12 runs, so the lane-disable run takes the
# place of the third random seed, which runs here beside it.
[[extra_bench]]
top = "bfe_tb"
files = ["tb/models/fakeram7_256x256.sv", "build/eco/src/tb/bfe_tb.sv"]
plusargs = ["+test=random +seed=3"]
timescale = "1ns/1ps"

# plain overwrite, unknown until written; the kit's model ORs a write into the
# old word
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# functional ports keep their budgets in shift
[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["eg_*"]
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan ports get half the shift period on each side
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# the scan enable is timed in shift only, with half the period on the tester's
# side; functional mode holds it low
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_pct = [0.0, 50.0]

# each neighbor drives the edge through a x4 buffer and loads it with one
# register input and about 20 um of wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the register map is word aligned, and the interface ignores the byte address
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "byte address bits below the 32-bit word, which the interface ignores"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_cfg.channel_ack", "u_regs.channel_req"]
reason = "command channel request and acknowledge levels, each through a two-register synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins into their reset synchronizers"

# in shift the scan enable is free, so the reset pins reach their
# synchronizers' first stages through the scan registers' functional inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "asynchronous reset pins into their reset synchronizers, with scan_mode holding the synchronized resets inactive"

[[crossing]]
scheme = "qualified"
from = ["u_regs.channel_address", "u_regs.channel_wdata", "u_regs.channel_write", "u_regs.g_stage[*].word"]
reason = "command payload and staged table word, held by the register side while the handshake is busy"

[[crossing]]
scheme = "qualified"
from = ["u_core_cfg.channel_rdata"]
reason = "read data, held by the core side until the acknowledge returns to idle"

# hand-off views of release 1.1, each the one the ECO's views step builds
[[rebuilt]]
committed = "views/release-1.1/bfe.lef"
built = "build/eco/views/bfe.lef"

[[rebuilt]]
committed = "views/release-1.1/bfe_*.lib"
built = "build/eco/views/bfe_*.lib"

[[rebuilt]]
committed = "views/release-1.1/bfe_pins.csv"
built = "build/eco/views/bfe_pins.csv"

# the cell check of the ECO's layout fails on a register of a banned flavour
[[fault]]
name = "eco_slvt_register"
build = "python3 tests/faults/slvt_flop.py build/eco/flow/results/asap7/bfe/base/6_final.def"
command = "python3 flow/check_cells.py --approved build/synth/cells/approved.txt --macro fakeram7_256x256 build/eco/flow/results/asap7/bfe/base/6_final.def"
says = "off the approved list"
needs = ["build/eco/flow/results/asap7/bfe/base/6_final.def"]
