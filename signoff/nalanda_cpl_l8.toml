# the eight-lane derivative: release 1.x's design at LANES = 8 on an outline
# of its own, built in a folder of its own, with release 1.1's input diodes
# and slew and hold repair by extraction in its flow
include = ["signoff/nalanda_cpl_l8.limits.toml", "signoff/nalanda_cpl.common.toml"]
design = "design_l8.json"

# the flow folder; -D flow=... judges another run of the flow
[vars]
flow = "build/l8"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"
