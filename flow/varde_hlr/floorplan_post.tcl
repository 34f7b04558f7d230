# Scan flops

# Swap before the power grid: scan_replace crashes on IHP once the grid is built.
source $::env(VARDE_LIB)/scan.tcl
::varde::scan_swap
