# ----------------------------------------------------------------------
# lane_repair.tcl           Router repair settings of the lane's rounds
# ----------------------------------------------------------------------

# The lane's rows keep a third of their area free, so area is cheap in
# its routed rounds. At the router's default price the last round stopped
# 6 ps short on the reference port's load enables, trading slack for
# area; priced as for the top, and told to close every end within reach,
# it goes on.
set_opt_config -area_per_period 20 -close_reachable 1
