# Timing reading of the hand-off models and of their check, sourced by
# flow/views.tcl and scripts/check_views.tcl after the constraints.
# The layout tool times inputs of one gate that carry the same signal as
# switching together, faster than any arc of the cell's table, and its model
# writer counts that speed-up another way, so the two disagreed by up to
# 2.1 ps on the hold arcs of m_axis_tready. Sign-off's timer takes each
# input on its own, and so do the models and the check.
set_joint_inputs 0
