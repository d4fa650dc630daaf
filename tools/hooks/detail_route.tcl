# Repair on routed wires

# Hold into the SRAMs is only seen on extracted wires, since their clocks run behind their own gates.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -design_args [list -slew_margin $slew_margin]
