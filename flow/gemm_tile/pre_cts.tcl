set common [file normalize [file join [file dirname [info script]] .. common]]
source [file join $common clock_layers.tcl]
source [file join $common macro_clock_detach.tcl]
