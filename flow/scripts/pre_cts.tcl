# Clock tree preparation

# put the lockup latches beside their launching flops, give each group gate
# one gate per band, then split the root gates' branches by band
source $::env(CHINOOK_ROOT)/flow/scripts/lockup_latches.tcl
place_lockup_latches
source $::env(CHINOOK_ROOT)/flow/scripts/band_split.tcl
clone_group_bands
split_root_bands
