source [file dirname [info script]]/setup.tcl
source $root/flow/lib/views/abstract.tcl

# Each corner's timing view is written in a session of its own, since with several corners loaded
# every view takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)

# VIEWS OF BOTH MODES
# The functional constraints hold scan_en at 0, so the functional views carry no check on it.
# These views leave it free, and sign-off and hand-off read them.
if {[info exists ::env(VIEW_SET)] && $::env(VIEW_SET) eq "modes"} {
  write_timing_view $corner {} $scan_enable
  exit
}

# FUNCTIONAL VIEWS
# The top's layout reads these. It is timed in the functional mode alone, and every stage of
# release 1.1's top is stamped with their content, so they must not change.
write_timing_view $corner

# The physical view is written once, in the slow corner's session.
if {$corner ne "SS"} {
  exit
}

# PHYSICAL VIEW
# Every routing layer up to the tile's top layer is closed to the top's wires. The supply pins
# lie under the closed M6, since the top's grid joins them from M7.
write_physical_view $signal_top_layer
