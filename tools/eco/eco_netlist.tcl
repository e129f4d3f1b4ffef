# Netlist change of the ECO

# Bring the routed design to the patched netlist, keeping every cell and wire that still serves. The router's
# update_netlist matches registers and ports by name and proves the other nets equal, so only the changed cones
# come in, each new cell near its loads and drivers but not yet legal.
set changed [update_netlist $::env(ECO_TARGET)]
puts "ECO netlist: $changed nets with other pins"
