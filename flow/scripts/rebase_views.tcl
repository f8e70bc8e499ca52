# Moves a level's database onto the hardened blocks' views now in BANK_VIEWS (not a stage)
# A database keeps the abstract of each hardened block that it was built with, and OpenROAD can't
# take out a master's obstructions (dbBox_destroy leaves them). When a block's views are written
# again after the top's floorplan (here: the abstract's pin column cleaned by
# flow/scripts/abstract_pins.py after run T30's global route), the database is written as DEF and
# read back on the new views, in two sessions:
#   REBASE_STEP=def: REBASE_IN (a database) is written as REBASE_DEF
#   REBASE_STEP=db:  REBASE_DEF is read on the kit, the macros and the views in BANK_VIEWS, and
#                    written as REBASE_OUT
# DEF keeps placement, the supply wiring, nets with their non-default rules and use, rows, tracks,
# regions and blockages; a global route's guides stay in their own file.
set step $::env(REBASE_STEP)
if {$step eq "def"} {
    read_db $::env(REBASE_IN)
    write_def $::env(REBASE_DEF)
} elseif {$step eq "db"} {
    source flow/scripts/setup.tcl
    read_def $::env(REBASE_DEF)
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { puts "rebase: [$inst getName] on [[$inst getMaster] getName] of [[[$inst getMaster] getLib] getName]" }
    }
    write_db $::env(REBASE_OUT)
} else {
    error "rebase: REBASE_STEP is def or db, not $step"
}
