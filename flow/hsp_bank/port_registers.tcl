# Registers on the bank's port paths, collected into the dict port_registers (name to instance);
# read by the tree stage's balancing (port_clocks.tcl) and the threshold ECO's (port_vt_balance.tcl)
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

