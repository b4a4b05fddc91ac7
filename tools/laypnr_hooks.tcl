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
proc design_settings {} {
  set_signoff_parts -noise_cures 0
}

# ------------------------------------------------------------------------------
#  Clock trees
# ------------------------------------------------------------------------------

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it.
# -latency_as_skew builds the macros' advance, which the script sets with
# set_clock_latency on their clock pins, into the tree and then removes it.
set tool_options(tree) {-max_skew 0.15 -latency_as_skew}

# ------------------------------------------------------------------------------
#  Repair on routed wires
# ------------------------------------------------------------------------------

# repair_routed_timing repairs on extracted wires, routes and extracts again,
# and takes back a round that loses. Its router calls write the caller's
# violation report anew. Sign-off timed a long wire path of the line buffer
# 0.35 ns slower than this extraction, so setup keeps 0.45 ns in hand.
proc repair_routed {drc_report} {
  set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  repair_routed_timing -setup_margin 0.45 -hold_margin 0.05 \
    -extract_args [list -ext_model_file $rules] \
    -design_args {-slew_margin 20 -cap_margin 20} \
    -route_args [list -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5]
}
