# ==============================================================================
#  pins.tcl  fixed pins of the chip's frame
# ==============================================================================

# The pins, their layers and their order are those of release 1.1, which the
# chip's frame was built around, so each port is placed where the plan puts
# it and stays fixed. The plan places the station links on the west edge,
# station 1 to the north, the muon output on the east edge, the clock, reset,
# AXI, TAP and test ports on the south edge west of SRAM row 2 and the scan
# ports east of it.
source [file join [file dirname [info script]] pin_plan.tcl]
