# registers on port paths, reached from each port through buffers and inverters
set port_registers {}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getName] in {clk scan_en}} continue
    if {[$term getIoType] eq "INPUT"} {
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach inst_term [$net getITerms] {
                if {[$inst_term isOutputSignal]} continue
                set inst [$inst_term getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$inst_term getMTerm] getName] eq "D"} {
                    dict set port_registers [$inst getName] $inst
                } elseif {[regexp {^(BUF|INV|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
        continue
    }
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            dict set port_registers [$inst getName] $inst
            break
        }
        if {![regexp {^(BUF|INV|HB)} $master] || [set net [[$inst findITerm A] getNet]] eq "NULL"} break
    }
}

# The port budgets, and sign-off's window for port registers, count from the mean clock arrival
# of all the bank's registers, so the port registers are balanced to that mean rather than to
# their own. The two lay 8 ps apart in B27 (latest arrivals at SS on its extracted layout: 430.8 ps
# for all 7,388 registers, 422.9 ps for the 1,594 port registers, which spread from 344.1 to
# 483.0 ps).
set arrivals {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
}
set port_clock_target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "port_clocks: target %.1f ps, the mean clock arrival of %d registers" $port_clock_target [llength $arrivals]]

source flow/scripts/port_balance.tcl
