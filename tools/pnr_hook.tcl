# Options of laypnr's own commands, sourced by the layout scripts after the
# settings. The tree builder aims the register clock pins at the sink slew
# of the settings, and copies clock gates itself only where the settings'
# gate structure lets it (cts_gate_copies_by_tree).
set cts_tool_options [list -max_sink_slew $cts_sink_slew -max_skew $cts_skew_aim]
if {$cts_gate_copies_by_tree} {
  lappend cts_tool_options -clone_clock_gates
}

# Hold repair keeps no slack in hand beyond the margin that the flow gives.
set hold_repair_options {-hold_missed_only}
