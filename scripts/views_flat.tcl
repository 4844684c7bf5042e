# Flat timing of the ports

source [file join [file dirname [info script]] .. flow views_load.tcl]
source [file join [file dirname [info script]] port_slack.tcl]

# Time the routed block as sign-off does, with the given constraints
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_port_slack $::env(VIEWS_OUT)
