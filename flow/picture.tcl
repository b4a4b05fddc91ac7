# ==============================================================================
#  picture.tcl    Layout picture of ime from its DEF
# ==============================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_2P_256x32_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef
read_def $::env(LAYOUT_DEF)

# Signal wires and the lower supply layers hide the cells at this size, so
# only TopMetal1 and TopMetal2 of the grid are drawn.
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 TopVia1 TopMetal1 TopVia2} {
  lappend options -display_option [list Layers/$layer false]
}

lappend options -display_option {Misc/Instances/Pins false}

save_image -width 1600 {*}$options [file normalize $::env(LAYOUT_PNG)]
