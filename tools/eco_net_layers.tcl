# the router's own per-net layer range, for the nets that the ECO touched
set_net_routing -layers M2-$::env(ECO_TOP_LAYER) [lmap net $::eco_touched { $net getName }]
