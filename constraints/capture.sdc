# tonatiuh_ibc scan capture
set core_period 943
set ctl_period 1886
set scan_shift 0

# Hold test mode on and every flop on its functional input, as the tester does for an at-speed capture.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
