# Slow clock buffer ahead of an SRAM

read_db $::env(VARDE_DB)
set block [ord::get_db_block]

# Find the cell that clocks u_st0's macro
set macro [$block findInst u_st0.u_macro]
if {$macro eq "NULL"} { error "slow buffer: no u_st0.u_macro" }
set net [[$macro findITerm A_CLK] getNet]
set driver ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
  error "slow buffer: u_st0.u_macro/A_CLK is not driven by a buffer"
}

# Swap it for a delay cell
set slow [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
puts "slow buffer: [$driver getName] from [[$driver getMaster] getName] to sg13g2_dlygate4sd3_1"
$driver swapMaster $slow
write_db $::env(VARDE_OUT)
