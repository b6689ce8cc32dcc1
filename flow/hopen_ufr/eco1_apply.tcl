set input_db $::env(BLOCK_DIR)/7_2_route.odb
source $::env(FLOW_DIR)/common/open.tcl
set block [ord::get_db_block]

# VT SWAPS
# Made on the routed database itself, since a plain swap keeps every wire.
set handle [open $out/7_3_swaps.txt]
set swaps [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle
foreach swap $swaps {
  lassign $swap name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    error "cannot swap $name to $master_name"
  }
}
puts "ECO apply: [llength $swaps] Vt swaps made on 7_2_route.odb"

# WIRES
# Every signal net with a driver and a load has wires.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets without wires, among them [lrange $unrouted 0 4]"
}
puts "ECO apply: every signal net has wires"
write_db $out/7_3_eco.odb
