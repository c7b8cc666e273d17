# Slice top level after the kit update, taken by ECO on the closed layout with the ECO banks
include = ["signoff/llc_slice.limits.toml", "signoff/llc_slice.bumps.toml", "signoff/kit_update.toml"]
name = "llc_slice-eco"
design = "designs/llc_slice.json"
patience = 3                        # the top with its four banks is read flat

[files]
synth = "build/top/synth.v"
def = "build/top/eco/final.def"
gds = "build/top/eco/final.gds"

[frozen]
start = "build/top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the ECO only swaps, resizes and buffers cells on the closed top, whose pins and outline are part of the hand-off; logic is not kept, since the updated Liberty has no function for the start's SLVT XOR cells and the check then reads their swaps to LVT as removed cells, while rtl and equiv judge the ECO netlist's function"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# the ECO bank, with its views written as for the pre-ECO bank and its own sign-off run
[[macro]]
name = "llc_bank"
lef = "build/bank/eco/views/llc_bank.lef"
gds = "build/bank/eco/final.gds"
lib = { slow = "build/bank/eco/views/llc_bank_slow.lib", typical = "build/bank/eco/views/llc_bank_typical.lib", fast = "build/bank/eco/views/llc_bank_fast.lib" }
report = "build/signoff/llc_bank-eco/report.json"

[[mode]]
name = "func"
sdc = ["constraints/llc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ras_rst_n"]
modes = ["func"]
reason = "outside pins; each reset asserts asynchronously, into llc_reset_sync for the core domain and into two-stage llc_sync synchronizers on both clocks for the error FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_ras.*write_gray*", "u_ras.*read_gray*"]
reason = "Gray-coded FIFO pointers through llc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ras.fifo_rst_n", "u_ras.ras_fifo_rst_n"]
reason = "each side's error-FIFO reset register, through llc_sync, so that the other side clears what this side reads only once this side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ras.memory"]
to = ["u_ras.ras_entry"]
reason = "error-record FIFO words; the ras_clk side loads one only while the write pointer, through llc_sync, shows it written"

[[allow]]
what = "constant_output"
names = ["ras_err_data[17]", "ras_err_data[18]", "ras_err_data[19]", "ras_err_data[20]", "ras_err_data[21]", "ras_err_data[22]", "ras_err_data[23]"]
reason = "reserved bits of the error record, specified as 0"

[[allow]]
what = "unread_input"
names = ["req_header[62]", "req_header[63]"]
reason = "reserved header bits, sent as zero and ignored"

# scan ports keep the mesh budgets in both modes; in shift the functional ports keep theirs
[timing]
max_fanout = 32                     # the SDCs' set_max_fanout

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "ras_err_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[extra_bench]]
top = "llc_slice_extra_tb"
files = ["tb/models/llc_mem_fault_pkg.sv", "tb/llc_slice_extra_tb.sv"]
plusargs = ["+test=plru", "+test=credits_edge", "+test=records"]
