# REPAIR ON EXTRACTED WIRES
# Hold on the global routes' estimates came out a few ps kinder than on extracted wires, so hold is repaired
# again on the extracted routes. The aim is 4 ps, because sign-off, with one corner loaded, read the stream
# inputs' hold up to 4 ps worse than this session did.
repair_routed_timing -hold_margin 2 -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -repair_args {-skip_pin_swap} -hold_args {-skip_pin_swap -hold_margin 4 -hold_beyond 3}
