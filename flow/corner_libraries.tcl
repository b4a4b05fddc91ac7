# ==============================================================================
#  corner_libraries.tcl    Cell and macro libraries of one corner
# ==============================================================================

# One corner a session: with several loaded, a view takes the slow corner's
# clock-to-output for the fast one and hides hold misses at the chip.
proc read_corner_libraries {corner} {
  set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C}
  }
  lassign [dict get $libraries $corner] cells macro
  read_liberty $platform/lib/$cells.lib
  read_liberty $kit/sg13g2_sram/lib/$macro.lib
}
