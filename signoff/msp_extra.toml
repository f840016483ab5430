# Vierzon-MSP DRC of the base layout with the kit's extra rules
include  = ["signoff/msp.limits.toml", "signoff/msp_common.toml"]
design   = "design.json"
patience = 4

# Run with --only drc. The whole runs of signoff/msp.toml and
# signoff/msp_eco.toml check the same GDS without the extra rules.
[vars]
flow = "build/flow"

[files]
synth = "$flow/netlist/synth.v"
def   = "$flow/final.def"
gds   = "$flow/final.gds"

[decks]
extra_rules = true
