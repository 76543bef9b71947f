# The wires of one rerouted net destroyed once the route is done
proc open_net { args } {
  set name [lindex [lsort -dictionary $::touched] 0]
  odb::dbWire_destroy [[$::block findNet $name] getWire]
  puts "isolate case: wires of $name destroyed"
}
trace add execution detailed_route leave open_net
