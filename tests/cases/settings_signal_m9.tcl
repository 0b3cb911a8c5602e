# Flow settings with signals up to M9
source [file join [file dirname [info script]] .. .. flow settings.tcl]
set max_signal_layer M9
