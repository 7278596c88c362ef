# REPAIR ON EXTRACTED WIRES
# Hold on the global routes' estimates came out a few ps kinder than on extracted wires, so hold is repaired
# again on the extracted routes. The aim is 4 ps, because sign-off, with one corner loaded, read the stream
# inputs' hold up to 4 ps worse than this session did. The round starts below the same 4 ps, since a
# trigger at 2 ps left a layout at 3.6 ps unrepaired. Setup aims at 45 ps, so that a layout that comes out
# short of the block's earlier margin is repaired on its extracted wires: sign-off read setup 12 ps better
# than this session (56.8 ps against 44.4 ps), and a relaid block had come out at 27 ps here.
repair_routed_timing -setup_margin 45 -hold_margin 4 -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -repair_args {-skip_pin_swap} -hold_args {-skip_pin_swap -hold_margin 4 -hold_beyond 3}
