include = "signoff/bfe.limits.toml"
design = "design.json"

[files]
synth = "build/synth/bfe.v"
def = "build/flow/results/asap7/bfe/base/6_final.def"
gds = "build/flow/results/asap7/bfe/base/6_final.gds"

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

[[fault]]
name = "slvt_register"
build = "python3 tests/faults/slvt_flop.py build/flow/results/asap7/bfe/base/3_6_place_repair_timing.def"
command = "python3 flow/check_cells.py --approved build/synth/cells/approved.txt --macro fakeram7_256x256 build/flow/results/asap7/bfe/base/3_6_place_repair_timing.def"
says = "off the approved list"
needs = ["build/flow/results/asap7/bfe/base/3_6_place_repair_timing.def"]

[[fault]]
name = "cfg_ack_without_reset"
patch = "tests/faults/cfg_ack_reset.patch"
command = "make xcheck-rtl"
says = "cfg_ack is unknown"

[[fault]]
name = "e2_data_gate_enable"
patch = "tests/faults/e2_data_gate.patch"
command = "make e2-hold"
says = "without a beat, write or read"

# the planted faults edit the built file in place, and make takes it as it is;
# the layout rules name their files by absolute path
[[fault]]
name = "scan_inputs_swapped"
build = "python3 tests/faults/scan_si_swap.py build/checks/netlists/3_6_place_repair_timing.v build/checks/netlists/3_6_place_repair_timing.v"
command = "make scan-check -o build/checks/netlists/3_6_place_repair_timing.v"
says = "SCAN FAIL"
needs = ["build/checks/netlists/3_6_place_repair_timing.v", "build/flow/reports/asap7/bfe/base/scan_chains.csv"]

[[fault]]
name = "placed_gate_swapped"
build = "python3 tests/faults/netlist_gate_swap.py build/checks/netlists/3_6_place_repair_timing.v build/checks/netlists/3_6_place_repair_timing.v"
command = "make layout-equiv -o build/checks/netlists/3_6_place_repair_timing.v -o build/synth/bfe.v"
says = "NOT-EQUIVALENT"
needs = ["build/checks/netlists/3_6_place_repair_timing.v", "build/synth/bfe.v", "build/synth/stages"]

[[fault]]
name = "macro_turned"
build = "python3 tests/faults/macro_turn.py build/flow/results/asap7/bfe/base/3_6_place_repair_timing.def build/flow/results/asap7/bfe/base/3_6_place_repair_timing.def"
command = "make check-floorplan -o $PWD/build/flow/results/asap7/bfe/base/3_6_place_repair_timing.def"
says = "the facing pair needs FN"
needs = ["build/flow/results/asap7/bfe/base/3_6_place_repair_timing.def", "build/synth/bfe.v", "build/flow/reports/asap7/bfe/base/scan_chains.csv", "build/flow/floorplan"]

# hand-off views kept in the repository, each the one the views step builds
[[rebuilt]]
committed = "views/release-1.0/bfe.lef"
built = "build/views/bfe.lef"

[[rebuilt]]
committed = "views/release-1.0/bfe_*.lib"
built = "build/views/bfe_*.lib"

[[rebuilt]]
committed = "views/release-1.0/bfe_pins.csv"
built = "build/views/bfe_pins.csv"

# the views are taken as built, since the database that they come from is not
# in the copy
[[fault]]
name = "pin_table_bits_swapped"
build = "python3 tests/faults/pin_swap.py build/views/bfe_pins.csv build/views/bfe_pins.csv"
command = "make check-views -o build/views/bfe.lef -o build/views/bfe_ss.lib -o build/views/bfe_tt.lib -o build/views/bfe_ff.lib -o build/views/bfe.v -o build/views/bfe_physical.v -o build/views/bfe_pins.csv"
says = "in_data[0] is at"
needs = ["build/views/bfe.lef", "build/views/bfe_ss.lib", "build/views/bfe_tt.lib", "build/views/bfe_ff.lib", "build/views/bfe.v", "build/views/bfe_physical.v", "build/views/bfe_pins.csv"]
