# Paths at the SRAM variant's macros

# Read the slow corner and the unit netlist, with ideal clocks and no wires
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design venc_dct
read_sdc [file join [file dirname [info script]] dct_unit.sdc]

# Report the paths out of and into each macro
foreach bank {u_bank0 u_bank1} {
    report_checks -from [get_pins $bank/B_CLK] -format end -group_path_count 1
    report_checks -to [get_pins $bank/*] -format end -group_path_count 1
}
