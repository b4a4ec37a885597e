# Rows around the SRAMs

# cut the rows under each SRAM and its halo
# No row is left in the halo, so legalization can never put a cell there.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
