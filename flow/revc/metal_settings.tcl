# Settings of the metal-only change on revision C, apart from the layout's so that a change of
# them leaves the layout as it is

source [file join [file dirname [info script]] settings.tcl]

# metal-only change: the worst hold endpoints of each mode at the fast corner each get a spare
# delay cell ahead of them, routed on met1 to met3 alone
set metal(endpoints) 6
set metal(cell) sky130_fd_sc_hd__dlygate4sd3_1
set metal(input) A
set metal(output) X
set metal(bottom_layer) met1
set metal(top_layer) met3
set metal(closed_layers) met4
