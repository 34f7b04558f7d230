# Break a globally placed database three ways
source [file join $::env(VARDE_ROOT) flow lib varde.tcl]
read_db $::env(VARDE_DB)
set block [ord::get_db_block]

# Push one equivalence bank onto the other
set eq0 [::varde::find_macro u_eq0]
set eq1 [::varde::find_macro u_eq1]
$eq1 setPlacementStatus PLACED
$eq1 setLocation [expr {[[$eq0 getBBox] xMin] + 1000}] [[$eq0 getBBox] yMin]
$eq1 setPlacementStatus FIRM

# Leave one cell off the ground net
foreach inst [$block getInsts] {
  if {[string match {sg13g2_nand2_1} [[$inst getMaster] getName]]} {
    [$inst findITerm VSS] disconnect
    break
  }
}

# Add an output port that nothing constrains
set q [[[lindex [lmap i [$block getInsts] {expr {[::varde::is_scan_flop $i] ? $i : [continue]}}] 0] findITerm Q] getNet]
set port [odb::dbBTerm_create $q planted_out]
$port setIoType OUTPUT

file mkdir [file dirname $::env(VARDE_OUT)]
write_db $::env(VARDE_OUT)
puts "mutated: u_eq1 on u_eq0, a VSS pin open, port planted_out unconstrained"
