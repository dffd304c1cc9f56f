# Layout tool settings that OpenROAD lacks, by the flow's hook points

namespace eval ::hook {}

# The layout tool's repairs buffer nets against crosstalk by default: nets
# into hardened blocks, nets over them, and resets. No sign-off limit asks
# for it, and at the top it took about 7,800 buffers.
proc ::hook::before_repair {} {
    set_signoff_parts -noise_cures 0
}

# The tree builder skews a tree on purpose where a trial repair says that it
# pays, and the choice flipped between two tile runs that differed only in
# the power grid. The skewed tree took twice the buffers and hold cells, so
# the tree is kept balanced within the level's skew limit.
proc ::hook::clock_tree_options {} {
    return [list -max_skew $::clock_skew_limit -useful_skew 0]
}
