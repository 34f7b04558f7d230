# Scan chains

source $::env(VARDE_LIB)/scan.tcl
::varde::scan_stitch

# Connect the supplies of the port buffers
global_connect
