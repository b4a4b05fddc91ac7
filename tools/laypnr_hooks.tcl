# ==============================================================================
#  laypnr_hooks.tcl    Options and steps of laypnr's own for the layout
# ==============================================================================

# The layout scripts keep to OpenROAD's commands. They append these options
# where laypnr takes more than OpenROAD does, and call these steps where it
# has a command that OpenROAD lacks.

# ------------------------------------------------------------------------------
#  Design settings
# ------------------------------------------------------------------------------

# laypnr's repairs also cure nets against switching neighbours, which no
# limit of the specification asks for. On the reset trees these cures strung
# up to 40 sg13g2_buf_16 from the synchronizer to the west collars, and
# recovery there then missed by 1.5 ns after the clock tree.
#
# With sign-off's rules, the current extraction engine reads 2.4% more
# capacitance than sign-off's extractor (median over the nets of run R07),
# and the earlier engine e6c046fa 0.3%.
proc design_settings {} {
  set_signoff_parts -noise_cures 0
  set_extraction_version e6c046fa
}

# ------------------------------------------------------------------------------
#  Clock trees
# ------------------------------------------------------------------------------

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it.
# -latency_as_skew builds the macros' advance, which the script sets with
# set_clock_latency on their clock pins, into the tree and then removes it.
#
# Unasked, the leaves aim at 83.6 ps at the slow corner, which no limit asks
# for: sign-off allows 150 ps at the clock pins at the typical corner, and
# the flop's clock-pin energy in Liberty is flat up to 330 ps. On some
# placements that aim split the leaves into clusters of four or five
# registers. -max_slew 0.20 gives about 130 ps at the typical corner.
set tool_options(tree) {-max_skew 0.15 -latency_as_skew -max_slew 0.20}

# ------------------------------------------------------------------------------
#  Repair on routed wires
# ------------------------------------------------------------------------------

# repair_routed_timing repairs on extracted wires, routes and extracts again,
# and takes back a round that loses. Its router calls write the caller's
# violation report anew. Its one extraction serves both corners, so it takes
# the rules scaled to the slow corner, as sign-off scales them for setup.
# The fast corner then reads hold up to 35 ps better than sign-off does,
# which the hold margin covers (run R08). The setup margin of 0.75 ns holds
# release 1.3's +0.704 ns at 6.25 ns: the clock leaves of seven sinks that
# the spare flops need left the worst register paths with less common clock
# path (run R38).
proc repair_routed {drc_report} {
  set rules [corner_rules slow [file dirname $drc_report]]
  repair_routed_timing -setup_margin 0.75 -hold_margin 0.05 \
    -extract_args [list -ext_model_file $rules] \
    -design_args {-slew_margin 20 -cap_margin 20} \
    -route_args [list -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5]
}
