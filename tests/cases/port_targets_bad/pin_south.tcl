# expect: pin west_sof is on the south edge, not the west edge
place_pin -pin_name west_sof -layer Metal2 -location {600 0} -pin_size {0.2 0.6} -force_to_die_boundary
