# IDEAL CLOCKS
# Placed databases have no clock tree yet, so flat timing on placement keeps
# every clock ideal, as the flow's placed timing does.
foreach clock [all_clocks] { unset_propagated_clock $clock }
