# Supplies of new cells

global_connect
