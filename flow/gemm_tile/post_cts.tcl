set common [file normalize [file join [file dirname [info script]] .. common]]
source [file join $common macro_clock_attach.tcl]
source [file join [file dirname [info script]] clock_fanout.tcl]
source [file join $common post_cts.tcl]
