# =============================================================================
# scan.tcl  scan flop replacement
# =============================================================================

# Replacement runs just ahead of the power grid, because scan_replace stops
# on this kit once the grid is built. It also runs after the floorplan has
# written its SDC, since the exceptions held in memory would lose the
# replaced flops' pins. Chains are stitched after placement.
set_dft_config -max_chains 8 -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} \
  -scan_out_name_pattern {scan_out[{}]}
scan_replace
