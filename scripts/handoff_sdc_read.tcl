# Read a hand-off SDC in the STA

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)

# Report unclocked registers, unconstrained endpoints and loops
check_setup -verbose
puts "Read the constraints of $::env(SDC)"
