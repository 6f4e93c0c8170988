# ==============================================================================
# rows.tcl
# Row cutting around the memory halos
# ==============================================================================

# The platform has no tap or end cap cells. Rows stop at each memory's 20 um
# halo, which keeps the wrapper flops off the memory pins' access.
cut_rows -halo_width_x 20 -halo_width_y 20
