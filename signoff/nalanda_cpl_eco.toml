include = "signoff/nalanda_cpl.block.toml"

# release 1.1, the ECO on release 1.0's final database; its synthesized
# netlist is release 1.0's
[vars]
flow = "build/eco"

[files]
synth = "build/flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# The ECO adds a diode on each input net beside its pin, buffers at the
# drivers of nets whose extracted slew was inside the repair margin, and
# delay cells at endpoints whose extracted hold was inside it, in the room of
# fillers that are placed again. The check takes diodes and fillers as no
# change of logic or placement and buffers as allowed ones, so nothing is
# listed under except: it refuses a name that matches no change.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]

# no worse than release 1.0 (run release-1: setup +0.246 ns, hold +0.096 ns)
[[goal]]
figure = "setup_slack_ns"
min = 0.246

[[goal]]
figure = "hold_slack_ns"
min = 0.096

[[goal]]
figure = "bench_passthrough_latency"
min = 6
max = 6
