# Options of laypnr's own commands, sourced by the layout scripts after the
# settings. The tree builder aims the register clock pins at the sink slew
# of the settings.
set cts_tool_options [list -max_sink_slew $cts_sink_slew -max_skew $cts_skew_aim -clone_clock_gates]

# Hold repair keeps no slack in hand beyond the margin that the flow gives.
set hold_repair_options {-hold_missed_only}
