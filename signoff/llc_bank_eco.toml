# Data bank partition after the kit update, taken by ECO on the closed layout
include = ["signoff/llc_bank.limits.toml", "signoff/kit_update.toml"]
name = "llc_bank-eco"
design = "designs/llc_bank.json"

[files]
synth = "build/bank/synth.v"
def = "build/bank/eco/final.def"
gds = "build/bank/eco/final.gds"

[frozen]
start = "build/bank/final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the ECO only swaps, resizes and buffers cells on the closed bank, whose pins and outline the top was built around"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/llc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_bank_shift.sdc"]

# every bank port has 70% of the period outside the bank; flat timing checks the sum
[timing]
max_fanout = 32                     # the SDCs' set_max_fanout

[[timing.port]]
name = "*"
input_ns = [0.0, 0.778]
output_ns = [0.0, 0.778]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
