# the kit has no tap or end-cap cells
cut_rows -halo_width_x 10 -halo_width_y 10
