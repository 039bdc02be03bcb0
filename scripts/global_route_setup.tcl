# LAYER ADJUSTMENTS
# The spine's logic sits at up to 79% utilization in the south part of its
# strip, and most of the detailed router's first-pass violations are on M2 and
# M3 beside the cells' pins. Global routing keeps more of M2 free for pin
# access. M3 keeps the platform's adjustment: at 0.45 its vertical capacity
# over the spine's window fell to 23 tracks a gcell against a use of 24 to
# 26, and global routing of engine-final-3 overflowed there.
set_global_routing_layer_adjustment M2 0.60
