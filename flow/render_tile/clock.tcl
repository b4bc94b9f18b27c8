# =============================================================================
# clock.tcl : render_tile clock tree
# =============================================================================

# One tree from pix_clk at the centre of the south edge, LVT BUFx12 at every
# level. The three table banks hang behind their ICGx1 gates and are balanced
# with the free-running pipeline. The skew bound keeps the builder from
# spending skew on slack at the ports, whose budgets count from the mean
# arrival.
set clock_buffer BUFx12_ASAP7_75t_L

clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -max_skew 15 -apply_ndr none

repair_clock_nets
detailed_placement
