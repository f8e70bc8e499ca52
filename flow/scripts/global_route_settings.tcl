# Global-route settings shared by the global-route stage and the ECO round's full reroute
# M3 keeps 95% of its tracks, because with the SRAM row on the south edge every net of a data or tag
# SRAM leaves its channel at the north end, on M3 and M5. M4 and M5 keep 90%, since no cell pin
# lies on them and the bank's 1,024 line pins fill 77% of the M4 tracks along their stretch of the
# edge. M2, where the cells' pins are reached, keeps the platform's 75%.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
# Fewer global-route tracks at the pin-side top corners of the data SRAMs, where a level asks for
# it (global_route_corner_adjustment: layers, the share of tracks taken off, and the half width
# and the height of the area, in um, centred on the SRAM's pin edge and standing on its top
# edge). The detailed router still sees every track there; only the guides are moved, so that
# fewer wires are planned along the SRAM's top edge where other wires turn down to its top pins.
if {[info exists global_route_corner_adjustment]} {
    lassign $global_route_corner_adjustment adjust_layers adjust_share adjust_half_um adjust_height_um
    set adjusted 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        set box [$inst getBBox]
        # pins on the west edge in R0, on the east edge in MY
        set edge [ord::dbu_to_microns [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]]
        set top [ord::dbu_to_microns [$box yMax]]
        foreach layer_name $adjust_layers {
            set_global_routing_region_adjustment \
                [list [expr {$edge - $adjust_half_um}] $top [expr {$edge + $adjust_half_um}] [expr {$top + $adjust_height_um}]] \
                -layer $layer_name -adjustment $adjust_share
        }
        incr adjusted
    }
    if {!$adjusted} { error "global route: no data SRAM found for the corner adjustment" }
    puts "global route: [expr {$adjusted * [llength $adjust_layers]}] region adjustments at the data SRAMs' top corners"
}
# The bank ends global routing with about 4,000 overflowed edges, 0.2% of its resources, after 10
# iterations and after 50 alike, so routing goes on with them and the detailed router, which sees
# the real tracks, is left to resolve them. Its marker count is the judge.
# A level may give its most critical nets the upper layers first (critical_nets_percent), with its
# reason there.
set route_args [expr {[info exists global_route_critical_nets_percent] ? [list -critical_nets_percentage $global_route_critical_nets_percent] : {}}]
