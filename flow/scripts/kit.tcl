set kit_dir $::env(FLOW_HOME)/platforms/asap7
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set flavour_tags {RVT R LVT L SLVT SL}

proc kit_libs {corner {flavours {RVT LVT SLVT}}} {
    set dir $::kit_dir/lib/NLDM
    set libs {}
    foreach flavour $flavours {
        lappend libs $dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
        lappend libs $dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        lappend libs $dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
        lappend libs $dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
        lappend libs $dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    return $libs
}

proc kit_lefs {{flavours {RVT LVT SLVT}}} {
    set lefs [list $::kit_dir/lef/asap7_tech_1x_201209.lef]
    foreach flavour $flavours {
        lappend lefs $::kit_dir/lef/asap7sc7p5t_28_[dict get $::flavour_tags $flavour]_1x_220121a.lef
    }
    return $lefs
}

proc kit_macro_lib {cell} {
    return $::kit_dir/lib/NLDM/$cell.lib
}

proc kit_macro_lef {cell} {
    return $::kit_dir/lef/$cell.lef
}
