# Inputs of one gate that a single start point reaches are timed one at a time, as sta times them. Timed as
# switching together (the default), they put up to 9.8 ps on the top's setup arcs and 8.0 ps on its hold arcs,
# which the sign-off timer does not see (run 019).
set_joint_inputs 0
