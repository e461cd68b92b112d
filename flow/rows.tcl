# ROWS
# The kit needs no tap cells. Rows stop a halo short of each macro, which keeps cells off the macro
# edges and leaves the macro grid its room.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
