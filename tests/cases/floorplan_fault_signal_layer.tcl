# Floorplan fault: settings that route signals on M9
# expect: routing layers
# settings: tests/cases/settings_signal_m9.tcl
read_db $::env(FAULT_IN)
write_db $::env(FAULT_OUT)
