# Nets after detailed routing

# Take out the nets that held a way open to the spares' outputs, each of which must have been routed
set block [ord::get_db_block]
set spares [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]
foreach inst $spares {
    $inst setDoNotTouch 0
}
set taken 0
foreach net [$block getNets] {
    if {![string match spare_g*_reach [$net getName]]} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        utl::error FLW 983 "The router left [$net getName] open, so a spare output is shut in."
    }
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    incr taken
}
foreach inst $spares {
    $inst setDoNotTouch 1
}
puts "Took out $taken routed nets of spare outputs"
