# repair and checks on routed databases with laypnr's own commands, sourced by the routed stages of both
# levels under flow/

# Rounds of repair_routed_timing route the changed nets again, extract, and are undone if they lose,
# first in the functional mode and then in the shift mode. Its cures of nets that neighbours could
# throw stay off: on the reset nets they added 44 buffers, whose routes then missed recovery by up to
# 0.99 ns, and no limit asks for them.
proc repair_in_rounds {setup_margin hold_margin extract_args route_args} {
  set_signoff_parts -noise_cures 0
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extract_args \
    -route_args $route_args
  read_sdc $::env(TOP_SHIFT_SDC)
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extract_args \
    -route_args $route_args -skip_design
  unset_case_analysis [get_ports {rst_pix_n rst_apb_n}]
  read_sdc $::env(TOP_SDC)
}

# router markers left on the routed database, mended; returns the count that remains
proc mend_routes {} {
  finish_route
}

# Hold alone, repaired in rounds on the extracted wires like repair_in_rounds, for the partition's detailed
# route
proc repair_hold_in_rounds {hold_margin extract_args route_args} {
  repair_routed_timing -hold_margin $hold_margin -extract_args $extract_args -route_args $route_args
}

# opens, shorts and unconnected pins on the final wiring; returns their count
proc wiring_faults {} {
  check_wiring
}
