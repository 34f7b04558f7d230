# Scan flops

# Swap in the scan flops before the power grid is built, because scan_replace crashes on
# IHP once the grid exists.
source $::env(VARDE_LIB)/scan.tcl
::varde::scan_swap
