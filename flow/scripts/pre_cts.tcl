# Clock tree preparation

# split the root gates' branches by band
source $::env(CHINOOK_ROOT)/flow/scripts/band_split.tcl
split_root_bands
