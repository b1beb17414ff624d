# crummock_cc at 900 MHz, the grade of the requirements' limits; the same layout as crummock_cc_1g
include = ["signoff/crummock_cc.limits.toml", "signoff/crummock_cc.sources.toml", "signoff/crummock_cc.common.toml"]
design = "design.json"

# the layout judged; the flow reads the sign-off extraction of the filled one (-D layout=filled)
[vars]
layout = "final"

[files]
synth = "build/crummock_cc/synth.v"
def = "build/crummock_cc/$layout.def"
gds = "build/crummock_cc/final.gds"

# extraction on the kit's seven-layer rules (the locked corners with their own rules file): the platform's
# rules are written for ten routing layers and read the seven-layer layout about 5% low
[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

# modes; the functional constraints take the grade's core period in ps, and every figure that follows
# the core clock is a share of it
[[mode]]
name = "func"
sdc = ["constraints/crummock_cc.func.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/crummock_cc.shift.sdc"]
