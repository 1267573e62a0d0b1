# ==============================================================================
# scan_netlist.tcl   Netlist of the placed, scan-stitched database
# ==============================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]

# An instance that shares its name with a net makes the netlist illegal
# Verilog, so the check stops on one rather than simulate a repaired copy.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    error "instance $name shares its name with a net"
  }
}

write_verilog $::env(NETLIST)
