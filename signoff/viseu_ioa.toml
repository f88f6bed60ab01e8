include = "signoff/viseu_ioa.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/viseu_ioa.v"
def = "build/flow/final/viseu_ioa.def"
gds = "build/flow/final/viseu_ioa.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL carries the scan ports with outputs tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree branch to another"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "both resets are outside pins, asynchronous to the clock they reset, and pass a two-flop synchronizer"
