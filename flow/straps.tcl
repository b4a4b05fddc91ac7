# ==============================================================================
#  straps.tcl    TopMetal1 strap columns shared by pins and grid
# ==============================================================================

# VDD and VSS straps alternate every half pitch from the offset
set tm1_width   4.0
set tm1_pitch 100.0
set tm1_offset 10.0
