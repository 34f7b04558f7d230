# Netlist for the scan shift

# Read the database copy
if {![info exists ::env(VARDE_DB)] || ![file exists $::env(VARDE_DB)]} {
  puts "scan-shift: ERROR no database to read"
  exit 1
}
read_db $::env(VARDE_DB)
set block [ord::get_db_block]

# Rename nets named like instances
# Verilog keeps nets and instances in one name space, and a hand-built tree may name a
# buffer's output after the buffer. Only this copy of the database changes.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new "${name}_net"
  for {set k 1} {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {incr k} { set new "${name}_net$k" }
  $net rename $new
  incr renamed
}
puts "scan-shift: renamed $renamed nets that share an instance's name"

# Leave the supplies out, because the cell models have none.
write_verilog $::env(VARDE_NETLIST)
puts "scan-shift: wrote $::env(VARDE_NETLIST)"
