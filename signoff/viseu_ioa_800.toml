include = ["signoff/viseu_ioa_800.limits.toml", "signoff/viseu_ioa.common.toml"]
design = "$flow/design.json"

[vars]
flow = "build/flow-800"
releases = "build/releases"

[files]
synth = "$flow/synth/viseu_ioa.v"
def = "$flow/final/viseu_ioa.def"
gds = "$flow/final/viseu_ioa.gds"

# MODES
# The 800 MHz grade: the constraints take a core period of 1250 ps.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "1250" }

# FROZEN OUTLINE AND PINS
[frozen]
start = "$releases/1.0/build/flow/final/viseu_ioa.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 800 MHz grade keeps the outline, ports and pins of every release since 1.0, so that the top takes it in their place; its placement is new"

# POWER
# The 800 MHz grade keeps its goal: the workload power derived for gated memory clocks,
# 76.5 mW, plus 2 mW (plan, Power of release 2.0).
[[goal]]
figure = "power_mw"
max = 78.4

# PORT REGISTER FAULT
# Only the port register check sees 1.0's AND come back on the port.
[[fault]]
name = "eco1_valid_from_and"
build = "cp build/releases/1.0/build/flow/final/viseu_ioa.def build/flow-800/final/viseu_ioa.def"
command = "make port-check GRADE=800"
says = "FAIL flit_tx_valid"
needs = ["$releases/1.0/build/flow/final/viseu_ioa.def", "$flow/final/viseu_ioa.def"]

# HAND-OFF VIEWS
# handoff/800mhz/ holds the 800 MHz grade's views, equal to the ones that make views has
# just built.
[[rebuilt]]
committed = "handoff/800mhz/viseu_ioa.lef"
built = "$flow/views/viseu_ioa.lef"

[[rebuilt]]
committed = "handoff/800mhz/viseu_ioa_*.lib"
built = "$flow/views/viseu_ioa_*.lib"

[[rebuilt]]
committed = "handoff/800mhz/viseu_ioa_func.sdc"
built = "$flow/views/viseu_ioa_func.sdc"

[[rebuilt]]
committed = "handoff/800mhz/viseu_ioa_shift.sdc"
built = "$flow/views/viseu_ioa_shift.sdc"

[[rebuilt]]
committed = "handoff/800mhz/viseu_ioa_latency_*.sdc"
built = "$flow/views/viseu_ioa_latency_*.sdc"
