# hold chains beside the SRAM pins
# Hold repair puts the buffers of an SRAM input beside its driver, so the chains on the fill
# registers' paths stood in the mouth blocks, while the channels below stayed empty. In B23 the
# second mouth's window held 1,050 of the bank's 3,920 hold buffers at 80 to 89% cell density, and
# 263 router markers. Each chain of buffers and inverters that ends on a macro input is moved
# beside that pin, and legalization then puts it in the channel's rows, which the channel's soft
# blockage leaves open to it.
set hold_chain_step [ord::microns_to_dbu 0.5]
set hold_chain_gap [ord::microns_to_dbu [expr {$macro_halo_um + 0.5}]]
set moved_cells 0
foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set macro_box [$macro getBBox]
    foreach term [$macro getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL" || [[$term getNet] getSigType] ne "SIGNAL"} continue
        set pin_box [$term getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set toward [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x ? -1 : 1}]
        set edge [expr {$toward < 0 ? [$macro_box xMin] : [$macro_box xMax]}]

        set net [$term getNet]
        set position 0
        while {[llength [$net getITerms]] == 2} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]] || [$cell isFixed]} break
            $cell setLocation [expr {$edge + $toward * ($hold_chain_gap + $position * $hold_chain_step)}] $pin_y
            incr position
            incr moved_cells
            set net [[$cell findITerm A] getNet]
            if {$net eq "NULL"} break
        }
    }
}
puts "hold_buffers: $moved_cells buffers and inverters moved beside their macro pins"
