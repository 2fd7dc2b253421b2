# Router hooks for the layout stages

# Lines of check_setup that the stage checks accept. The top holds scan_en at 0
# by case analysis in func, while the bank's timing view keeps its scan arcs for
# the shift mode, so laypnr warns that the constant may switch gates inside the
# bank's model unseen. Flat timing of both levels sees those gates.
set accepted_setup_lines {
    {^\[WARNING STA-3793\] tied pins may make gates within a model switch as one, unseen here: u_bank[0-3]/scan_en(, u_bank[0-3]/scan_en)*\.$}
}

# The kit's fast XNOR2x2 and XOR2x2 views lack one of the A to Y arcs of the
# slow ones. laypnr passes the arc by with STA-1122, which would stop the
# constraint check of the first read_sdc that times the design at both corners.
suppress_message STA 1122

# Hold a net's wires to a length in um: laypnr's set_net_routing -max_length
# routes such a net first and keeps it within the length where it can, and
# warns (DRT-9860) for those it cannot keep.
proc hold_net_length {net length} {
    set_net_routing -max_length $length $net
}

# Estimates that foretell extraction: after laypnr's set_extraction_rules_file,
# estimate_parasitics prices each wire by the kit's extraction rules rather
# than by set_wire_rc and set_layer_rc, until the next set_wire_rc or
# set_layer_rc (EST-0324). On the top's routed layout of run C1 the register
# clock arrivals estimated so lay 0.9 ps (median) from the extraction at the
# slow corner, against 55.8 ps with the wire values of setRC.tcl.
proc estimate_as_extracted {rules} {
    set_extraction_rules_file $rules
}
