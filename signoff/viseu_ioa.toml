include = ["signoff/viseu_ioa.limits.toml", "signoff/viseu_ioa.common.toml"]
design = "design.json"

[vars]
flow = "build/flow"
releases = "build/releases"

[files]
synth = "$flow/synth/viseu_ioa.v"
def = "$flow/final/viseu_ioa.def"
gds = "$flow/final/viseu_ioa.gds"

# MODES
# The 1 GHz grade: the constraints take a core period of 1000 ps.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "1000" }

# FROZEN OUTLINE AND PINS
[frozen]
start = "$releases/1.0/build/flow/final/viseu_ioa.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1 GHz grade keeps the outline, ports and pins of every release since 1.0, so that the top takes it in their place; its placement is new"

# POWER
# The workload power at 1 GHz derived from the first 1 GHz layout, 83.6 mW, plus 2 mW
# (plan, Power of release 3.0).
[[goal]]
figure = "power_mw"
max = 85.6

# PORT REGISTER FAULT
# Only the port register check sees 1.0's AND come back on the port.
[[fault]]
name = "eco1_valid_from_and"
build = "cp build/releases/1.0/build/flow/final/viseu_ioa.def build/flow/final/viseu_ioa.def"
command = "make port-check"
says = "FAIL flit_tx_valid"
needs = ["$releases/1.0/build/flow/final/viseu_ioa.def", "$flow/final/viseu_ioa.def"]

# HAND-OFF VIEWS
# handoff/ holds the 1 GHz grade's views, equal to the ones that make views has just built.
[[rebuilt]]
committed = "handoff/viseu_ioa.lef"
built = "$flow/views/viseu_ioa.lef"

[[rebuilt]]
committed = "handoff/viseu_ioa_*.lib"
built = "$flow/views/viseu_ioa_*.lib"

[[rebuilt]]
committed = "handoff/viseu_ioa_func.sdc"
built = "$flow/views/viseu_ioa_func.sdc"

[[rebuilt]]
committed = "handoff/viseu_ioa_shift.sdc"
built = "$flow/views/viseu_ioa_shift.sdc"

[[rebuilt]]
committed = "handoff/viseu_ioa_latency_*.sdc"
built = "$flow/views/viseu_ioa_latency_*.sdc"
