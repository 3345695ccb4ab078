# Start cells that the timing round of release 1.1 moved, as the frozen check
# of its sign-off run lists them, one name a line
# Setup repair at SS (margin 8 ps) upsized this flop of the index_e5 path from
# SDFHx3 to SDFHx4, and legalization shifted it by one site (0.054 um)
u_pipe.index_e5[1]$_DFF_P_
