# ----------------------------------------------------------------------------
# timer.tcl : layout tool's timer set to time as sign-off does
# ----------------------------------------------------------------------------

# By default the layout tool times the inputs of a gate that carry one signal
# as switching together, which sign-off's timer does not. On one
# sg13g2_o21ai_1 whose B1 and A inputs both follow one register, that added
# 27 ps to the B1-to-Y arc ("Release 1.1 runs", section 3).
set_joint_inputs 0
