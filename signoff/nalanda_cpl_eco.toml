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
# drivers of nets whose extracted slew was within the repair margin, and
# delay cells at endpoints whose extracted hold was within it. The fillers
# make room for them and are placed again.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
except = ["input_diode_*", "slew_buffer_*", "hold_delay_*", "FILLER_*"]
reason = "input_diode_* are the antenna diodes on the inputs, slew_buffer_* and hold_delay_* the buffers and delay cells that the ECO adds by extraction, and FILLER_* the fillers removed for them and placed again"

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
