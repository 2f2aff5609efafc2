# The repair of the top's ECO stage, as the router runs it on a routed
# database: rounds of setup and hold repair on extracted parasitics, each
# routed and extracted again; a round that does not gain is undone. Nets are
# not first moved to faster layers, so that the change stays with the cells of
# the paths under the margins and their own nets.
proc repair_routed {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -skip_layers
}
