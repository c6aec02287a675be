# ----------------------------------------------------------------------------
# global_place_post.tcl : after the timing-driven global placement
# ----------------------------------------------------------------------------

# The scan chains are stitched by location first, so the spare flops that
# the next script adds stay out of them.
source $::env(CHIP_FLOW_DIR)/scan_stitch.tcl
source $::env(CHIP_FLOW_DIR)/spare_cells.tcl
