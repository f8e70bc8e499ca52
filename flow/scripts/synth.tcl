yosys -import

set level $::env(LEVEL)
set out_dir $::env(FLOW_OUT)
set threads $::env(NUM_THREADS)
source flow/$level/settings.tcl
source flow/scripts/kit.tcl

# run-time liberty copies, since abc reads no compressed file
file mkdir $out_dir/lib $out_dir/reports
set cell_libs {}
foreach lib [kit_libs SS RVT] {
    set copy $out_dir/lib/[file tail [string map {.gz {}} $lib]]
    exec gzip -dcf $lib > $copy
    lappend cell_libs $copy
}
set liberty_args [concat {*}[lmap lib $cell_libs {list -liberty $lib}]]
set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
foreach lib $cell_libs { read_liberty -lib $lib }
foreach cell $macro_cells { read_liberty -lib [kit_macro_lib $cell] }
# a hardened block is black-boxed from its RTL, so synthesis reads only the views in synth_libs
if {![info exists synth_libs]} { set synth_libs $extra_libs }
foreach lib $synth_libs { read_liberty -lib $lib }

# read and elaborate
set rtl_files $::env(RTL_FILES)
if {![info exists synth_blackboxes]} { set synth_blackboxes {} }
set blackbox_args [concat {*}[lmap name $synth_blackboxes {list --blackboxed-module $name}]]
read_slang -j $threads --ignore-assertions --best-effort-hierarchy {*}$blackbox_args --top $top {*}$rtl_files

# black boxes come in with the parameters of their RTL, which their Liberty views lack
foreach name $synth_blackboxes {
    tee -q -o $out_dir/blackbox.il dump t:$name
    set handle [open $out_dir/blackbox.il]
    foreach {line parameter} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $handle]] {
        setparam -unset $parameter t:$name
    }
    close $handle
}
hierarchy -check -top $top
synth -top $top -run :fine

# cell count by module from a hierarchical mapping
design -save elaborated
synth -top $top -run fine:check
dfflibmap {*}$liberty_args -dont_use DFFHQx4*
abc -D $clock_period_ps -script flow/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args
opt_clean -purge
tee -o $out_dir/reports/synth_by_module.txt stat {*}$liberty_args
design -load elaborated

# flat mapping, apart from modules that a level keeps
if {![info exists keep_hierarchy]} { set keep_hierarchy {} }
foreach pattern $keep_hierarchy { setattr -mod -set keep_hierarchy 1 $pattern }
flatten
opt -purge
synth -top $top -run fine:check
opt -purge
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap {*}$liberty_args -dont_use DFFHQx4*
opt

set constr $out_dir/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
# the stock delay script buffers every fanout, which repair_design redoes after placement anyway
abc -D $clock_period_ps -script flow/scripts/abc_speed.script -constr $constr {*}$liberty_args {*}$dont_use_args

# netlist clean-up
setundef -zero
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# plain names for the mapped logic
yosys rename -enumerate -pattern {cell_%} t:*_ASAP7_75t_* n:$*

check -assert
tee -o $out_dir/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
