# Misty-DC hook before global routing
source [file join [file dirname [info script]] place_hooks.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
