source [file join [file dirname [info script]] .. common place_repair.tcl]

# LONG NETS
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) \
  -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
