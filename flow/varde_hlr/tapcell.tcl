# Rows around the macros

# IHP needs no tap cells. Rows within the halo of a macro are cut, which keeps its pin
# channel and the gaps inside a macro row free of cells.
cut_rows -halo_width_x $::env(VARDE_MACRO_HALO) -halo_width_y $::env(VARDE_MACRO_HALO)
