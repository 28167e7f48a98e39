# ---------------------------------------------------------------
# cluster_shape.tcl : spine, channel and aspect shared by both levels
# ---------------------------------------------------------------

set spine_width   60.0
set channel       10.0
set max_aspect    1.3
