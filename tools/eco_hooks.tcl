# Options of the router's hold repair that OpenROAD lacks. By default it also pads endpoints that already meet the
# margin: on the kit-update ECO that took 1,533 buffers, and 37 with this option, with hold still over the margin.
set hold_tool_args {-hold_missed_only}
