# Clock tree preparation

source $::env(VARDE_LIB)/varde.tcl

# Take the SRAM clock pins off the tree
# The tree builder would balance them with the registers, but each macro's reads need its
# clock early by the lead window that sram_leads.tcl gives it. clock_post.tcl hangs them on
# an earlier net of the built tree.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set taken 0
foreach inst [::varde::macros] {
  set pin [$inst findITerm A_CLK]
  if {[$pin getNet] ne $clock_net} {
    error "varde clock: [$inst getName]/A_CLK is not on the clk port's net"
  }
  $pin disconnect
  incr taken
}
utl::info FLW 9110 "varde clock: $taken SRAM clock pins taken off the tree"
