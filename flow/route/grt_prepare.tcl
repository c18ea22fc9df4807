# Global route preparation

# Route clock nets on M4 to M7
# In run p5 the scoreboard entries' gated clock nets shared M2 and M3 with
# the congested corner of the L. Their global route parasitics put 196 ps of
# skew inside one entry's tree, against 47 ps estimated on M5 after the
# tree, and left hold at -134 ps.
set_routing_layers -clock M4-M7

# Keep more of M2 for pin access
# Run p3's first detailed route iteration left 34,663 of its 53,402
# violations on M2 (end-of-line keep-outs, shorts and spacing at pins),
# where its global route had used 40% of the tracks that it counted.
set_global_routing_layer_adjustment M2 0.4

