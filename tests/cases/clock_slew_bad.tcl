# Clock slew check, bad input
# Turns every buffer that drives an SRAM clock pin into a clkbuf_1, so that the slew at those pins must exceed any
# clock-path limit. The nets stay as they were, so sign-off's extracted parasitics still apply.

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]

# weaken the drivers of the SRAM clock pins
set drivers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            set cell [$driver getInst]
            if {[$driver isOutputSignal] && [string match *__clkbuf_* [[$cell getMaster] getName]]} {
                dict set drivers [$cell getName] $cell
            }
        }
    }
}
if {![dict size $drivers]} {
    error "clock_slew_bad: no clock buffer drives an SRAM clock pin"
}
dict for {name cell} $drivers {
    $cell swapMaster $weak
}
puts "clock_slew_bad: [dict size $drivers] SRAM clock drivers are now clkbuf_1"
write_db $::env(BAD_ODB)
