# repair on the routed top with laypnr's own commands, sourced by flow/top/routed_repair.tcl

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
