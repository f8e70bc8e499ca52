# routing keep-outs at the data SRAMs' pin-side top corners, where a level asks for them
# (sram_corner_keepout: layers, depth over the SRAM and into its channel, and height above it, in
# um). B33's router left 35 of its last 47 markers within half a um of the top corners of the
# second data channel (x = 83.0 to 83.4 um and 67.7 to 67.8 um, y = 85.3 to 86.5 um): spacing to
# the SRAM's obstruction and end-of-line rules between wires that hug the SRAM's top edge and the
# wires that turn down to its top pins (ce_in, we_in and clk, within 0.9 um of the corner). The
# keep-outs hold the horizontal layers off the edge there; flow/hsp_bank/post_route.tcl removes
# them after detailed routing.
set corner_keepouts {}
if {[info exists sram_corner_keepout]} {
    lassign $sram_corner_keepout layers over_um into_um height_um
    set tech [ord::get_db_tech]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        set box [$inst getBBox]
        # pins on the west edge in R0, on the east edge in MY
        if {[$inst getOrient] eq "MY"} {
            set x0 [expr {[$box xMax] - [ord::microns_to_dbu $over_um]}]
            set x1 [expr {[$box xMax] + [ord::microns_to_dbu $into_um]}]
        } else {
            set x0 [expr {[$box xMin] - [ord::microns_to_dbu $into_um]}]
            set x1 [expr {[$box xMin] + [ord::microns_to_dbu $over_um]}]
        }
        set y0 [$box yMax]
        set y1 [expr {$y0 + [ord::microns_to_dbu $height_um]}]
        foreach layer_name $layers {
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL"} { error "pre_route: no layer $layer_name" }
            lappend corner_keepouts [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        }
    }
    puts "pre_route: [llength $corner_keepouts] routing keep-outs at the data SRAMs' top corners"
}

# routing obstructions beside the core grid's via-stack pads, on the M3 and M4 tracks that touch or pass
# them closer than the kit's spacing (flow/scripts/pdn_guard.tcl); flow/hsp_bank/post_route.tcl
# removes them after detailed routing
source flow/scripts/pdn_guard.tcl
set pdn_guards [pdn_guard_create]
