# Floorplan fault: rec_valid on the west edge
# expect: pin sides
read_db $::env(FAULT_IN)
place_pin -pin_name rec_valid -layer M4 -location {0 20} -pin_size {0.048 0.024} -force_to_die_boundary
write_db $::env(FAULT_OUT)
