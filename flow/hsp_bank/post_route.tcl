# the routing keep-outs of flow/hsp_bank/pre_route.tcl come out again, so that no later stage or
# view carries them
foreach obstruction $corner_keepouts { odb::dbObstruction_destroy $obstruction }
if {[llength $corner_keepouts]} { puts "post_route: [llength $corner_keepouts] routing keep-outs removed" }
pdn_guard_remove $pdn_guards
