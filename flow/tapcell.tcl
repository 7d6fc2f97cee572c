# no rows inside the macro halos, so no cell can be legalized there
cut_rows -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM)
