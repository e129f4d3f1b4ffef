# SRAM clock pins off the register tree

# Detach every SRAM clock pin, so that the tree builder balances the registers alone. The POST_CTS_TCL hook
# hangs them on an early branch of their own.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach pin_name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[[$iterm getNet] getName] ne "clk"} {
            utl::error FLW 972 "[$inst getName]/$pin_name is on [[$iterm getNet] getName], not on clk."
        }
        lappend ::sram_clock_pins [list [$inst getName] $pin_name]
        $iterm disconnect
    }
}
puts "Detached [llength $::sram_clock_pins] SRAM clock pins from clk"
