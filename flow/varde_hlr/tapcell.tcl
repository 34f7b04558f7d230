# Rows around the macros

# Cut the rows within each macro's halo instead of placing tap cells, which IHP does not
# need. This keeps the pin channel and the gaps inside a macro row free of cells.
cut_rows -halo_width_x $::env(VARDE_MACRO_HALO) -halo_width_y $::env(VARDE_MACRO_HALO)
