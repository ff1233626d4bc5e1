# layer range of single nets
# laypnr keeps a net to its layers through global routing and repair with
# set_net_routing; OpenROAD has no command for one net's layers.
proc route_on_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# repair on extracted wires, with routing and extraction again
proc repair_on_extraction {rules hold_margin} {
    repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}
