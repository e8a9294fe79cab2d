# Top rows

# Cut the rows under every macro and its margin
# The platform has no tap or end cap cells. Row pieces narrower than a few
# sites are dropped, since nothing useful fits there.
cut_rows -halo_width_x [lindex $::env(MACRO_PLACE_HALO) 0] -halo_width_y [lindex $::env(MACRO_PLACE_HALO) 1] -row_min_width 5
