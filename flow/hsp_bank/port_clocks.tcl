# registers on port paths, reached from each port through buffers and inverters (port_registers.tcl)
source flow/hsp_bank/port_registers.tcl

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
