# Rows cut around the macros with the halo as a hard keep-out
# The kit has no tap or end cells. Fragments under 10 um hold nothing useful
# and are dropped with the rest of the halo.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 10
