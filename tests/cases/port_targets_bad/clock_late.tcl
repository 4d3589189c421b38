# expect: FAIL clock skew east outputs slow: [0-9.]* ns from [^ ]* to u_passthrough.east_valid_reg,
# one output register's clock arrives 0.8 ns late; set_clock_latency on a register
# pin is ignored once the clock is propagated, so the delay goes on the leaf net
set pin [get_pins u_passthrough.east_valid_reg/CLK]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
foreach scene {slow fast} {
  set_assigned_delay -scene $scene -net -min -max -from $driver -to $pin 0.8
}
