# deliberate fault: one link pin moved from the north edge to the south edge
place_pin -pin_name {fea_data[3]} -layer Metal4 -location {395.04 0.4} -pin_size {0.2 0.8}
write_db $::env(FAULT_ODB)
