# Trial clock tree

source [file join [file dirname [info script]] .. flow lib session.tcl]

set source_db [::varde::env VARDE_DB]
set out_db [::varde::env VARDE_OUT]
if {![file exists $source_db]} { error "clock trial: no database $source_db" }

# Load the slow corner alone
set platform [file join [::varde::env FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2]
foreach lib [concat $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib [::varde::kit_var VARDE_MACRO_SLOW_LIBS]] {
  read_liberty $lib
}
puts "clock trial: reading $source_db"
read_db $source_db
cd [::varde::env VARDE_ROOT]
read_sdc constraints/varde_hlr_func.sdc
source $platform/setRC.tcl

# Build the tree
# Cluster 8 sinks, because Liberty's fanout limit of 8 also binds the clock nets. The tree only
# serves the clock measurement and has no timing repair and no SRAM lead.
puts "clock trial: building the tree"
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 -repair_clock_nets

# Legalize the new buffers
puts "clock trial: legalizing"
detailed_placement
check_placement

# Write the trial database
write_db $out_db
puts "clock trial: wrote $out_db"
