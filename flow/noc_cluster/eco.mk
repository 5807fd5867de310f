# Limits of the cluster's hold ECO on the routed database (flow/scripts/cluster_eco.tcl), read by flow/cluster.mk
# and hashed by the two ECO stages alone, so that a change here redoes only the ECO and what follows it.
#
# Endpoints below ECO_HOLD_TARGET ps of hold at either corner on extracted parasitics are mended, by flavour swaps
# and then one delay buffer of ECO_HOLD_BUFFER, without leaving any setup path below ECO_SETUP_FLOOR ps. The 5 ps
# target covers the 1 to 2 ps by which flat timing reads the copies' inputs worse than the top does through the
# tile's timing model (runs/tile_view_accuracy.rst).
ECO_HOLD_TARGET := 5
ECO_SETUP_FLOOR := 5
ECO_HOLD_BUFFER := BUFx2_ASAP7_75t_R
