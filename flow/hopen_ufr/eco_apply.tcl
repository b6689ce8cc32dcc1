set out $::env(BLOCK_DIR)
set swaps_file $out/5_2_eco_swaps.txt

# VT SWAPS
# Where the repair changed nothing but Vt flavours, the swaps are made again
# on the routed database, so that every wire stays. Otherwise the repair's
# own database, rerouted, stands.
set swaps {}
set routed_only 0
if {[file exists $swaps_file]} {
  set handle [open $swaps_file]
  set swaps [lsearch -all -inline -not [split [read $handle] "\n"] {}]
  close $handle
}
if {[llength $swaps]} {
  read_db $out/5_route.odb
  set block [ord::get_db_block]
  foreach swap $swaps {
    lassign $swap name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
      error "cannot swap $name to $master_name"
    }
  }
  puts "ECO apply: [llength $swaps] Vt swaps made on 5_route.odb"
} else {
  read_db $out/5_2_eco.odb
  set block [ord::get_db_block]
  puts "ECO apply: no Vt swap listed, 5_2_eco.odb kept"
}

# UNROUTED NETS
# Every signal net with a driver and a load must have wires.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets without wires in the ECO database, among them [lrange $unrouted 0 4]"
}
puts "ECO apply: every signal net has wires"

if {[llength $swaps]} {
  write_db $out/5_2_eco.odb
}
