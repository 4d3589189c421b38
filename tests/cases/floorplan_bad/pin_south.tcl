# expect: pin west_valid is on the south edge
place_pin -pin_name west_valid -layer Metal2 -location {500 0} -pin_size {0.2 0.6} -force_to_die_boundary
