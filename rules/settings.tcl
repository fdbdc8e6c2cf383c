source spare/settings.tcl

# the descriptor pool's allocation registers stand in a region; with their leaf buffers kept out of it,
# at its east edge, the far registers' clock slew was 65.7 ps at the typical corner (limit 60)
set clock_leaves_in_regions 1

# a leaf that reached seven clock gates 44 to 57 um away gave them 59.5 ps of slew at the typical corner
set clock_twin_distance 40
