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

# Take the tree's non-default rule off the clock nets
# A root net with double spacing counts 200 of overflow in every global
# route cell without capacity that it crosses, and three roots cross the
# notch's inner corner. On run p7's tree database, a global route probe
# read 10,570 of overflow at the fifth extra iteration with the rule and 21
# without it, setup went from -226.2 to -144.4 ps and hold from -245.9 to
# -80.5 ps.
set rule_count 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr rule_count
    }
}
puts "Non-default rule taken off $rule_count clock nets"
