# The kit gives M8 and M9 no resistance, which stops the drop analysis of the final report.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the corridors' stack pads left without cuts by the grid step
set corridor_vias_step pads
source [file dirname [info script]]/corridor_vias.tcl
