include = "signoff/nalanda_cpl.block.toml"

# the flow folder; -D flow=... judges another run of the flow
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"
