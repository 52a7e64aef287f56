# Layout hooks
# The layout scripts outside this folder use OpenROAD's commands. Where a
# step needs one of laypnr's own commands, it calls one of these procs, so
# that only this file names them. tools.mk points LAYOUT_HOOKS here.

# A try that can be taken back, wires and all
proc layout_trial_begin {} {
  begin_trial
}
proc layout_trial_keep {} {
  end_trial -keep
}
proc layout_trial_undo {} {
  end_trial -undo
}

# Repair of a routed design on extracted parasitics
# Each round sizes and buffers, routes the touched nets again in detail and
# extracts once more; a round that ends worse is taken back.
#   rounds        most rounds of repair
#   setup_margin  setup slack aimed for, in the library's time unit
#   extract       options of extract_parasitics
#   route         options of detailed_route
#   hold          options of the hold repair, or "skip" for none
proc layout_repair_routed {rounds setup_margin extract route hold} {
  set options [list -rounds $rounds -setup_margin $setup_margin \
    -extract_args $extract -route_args $route]
  if {$hold eq "skip"} {
    lappend options -skip_hold
  } else {
    lappend options -hold_args $hold
  }
  repair_routed_timing {*}$options
}
