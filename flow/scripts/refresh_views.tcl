# Hardened blocks' abstracts read again into a database built on older views (not a stage)
# A database keeps the abstract of each hardened block that it was built with, and OpenROAD
# neither takes a master's obstructions out (dbBox_destroy leaves them) nor reads a LEF into a
# library that exists. When a block's abstract is written again after the top's floorplan (here:
# the bank's pin column cleaned by flow/scripts/abstract_pins.py after run T30's global route),
# each view LEF named in extra_lefs is read from a copy under a library name of its own, and every
# instance of the old master is swapped to the new one of the same name, which keeps its place,
# orientation, connections and the design's hierarchy. The route stage sources this file when
# REFRESH_BLOCK_VIEWS is 1, and so does finishing. The old master stays in the database until finishing destroys it
# (flow/scripts/finish.tcl), since sign-off's LEF check reads the first master of a name.
# A first form wrote the database as DEF and read it back on the new views. That loses the
# module hierarchy: names such as u_read_tracker/cell_0 then stand flat with a slash, and the
# flow's timer found none of the units' nets in its SPEF (STA-1650 on T30's first route).
set db [ord::get_db]
set block [ord::get_db_block]
foreach lef $extra_lefs {
    # the copy stays out of the level's folder, whose LEF files KLayout reads beside the DEF
    file mkdir [file join $out_dir refreshed_views]
    # a library name that the database does not hold yet, so that views can be read again at a
    # later stage too (finishing, where a block's final views came after the top's route)
    set base [file rootname [file tail $lef]]_views
    set name $base
    for {set index 2} {[$db findLib $name] ne "NULL"} {incr index} { set name ${base}_$index }
    set copy [file join $out_dir refreshed_views $name.lef]
    file copy -force $lef $copy
    read_lef $copy
    set lib [$db findLib [file rootname [file tail $copy]]]
    if {$lib eq "NULL"} { error "refresh views: no library from $copy" }
    foreach master [$lib getMasters] {
        set name [$master getName]
        set swapped 0
        foreach inst [$block getInsts] {
            set old [$inst getMaster]
            if {[$old getName] ne $name || $old eq $master} continue
            if {[$old getMTermCount] != [$master getMTermCount]} { error "refresh views: $name has [$old getMTermCount] pins in the database and [$master getMTermCount] in $lef" }
            if {![$inst swapMaster $master]} { error "refresh views: [$inst getName] could not take the new $name" }
            incr swapped
        }
        puts "refresh views: $swapped instances of $name on the abstract of $lef"
    }
}
