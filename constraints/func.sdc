# tonatiuh_ibc functional mode
set core_period 943
set ctl_period 1886
set scan_shift 0

# Hold the test inputs low, as in mission mode, so that scan muxes and test bypasses stay off the timed paths.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
