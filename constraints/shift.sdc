# tonatiuh_ibc scan shift
set core_period 5000
set ctl_period 5000
set scan_shift 1

# Hold test mode on and every flop on its scan input, as the tester does while it shifts at 200 MHz.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
