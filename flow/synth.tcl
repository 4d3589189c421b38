yosys -import
source flow/kit.tcl
set design [expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : "nalanda_cpl"}]
source flow/$design/setup.tcl

set out $::env(FLOW_OUT)
file mkdir $out/reports
set params {}
foreach assignment [expr {[info exists ::env(FLOW_PARAMS)] ? $::env(FLOW_PARAMS) : ""}] {
  lappend params -G $assignment
}
set liberty [kit_libs slow]
set liberty_args [concat {*}[lmap lib $liberty {list -liberty $lib}]]
set dont_use_args [concat {*}[lmap cell $kit_dont_use {list -dont_use $cell}]]

# cells and macros as black boxes
foreach lib $liberty { read_liberty -overwrite -setattr liberty_cell -lib $lib }

read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy --top $design_top {*}$params {*}$::env(FLOW_FILES)
setattr -unset init
hierarchy -check -top $design_top

# a macro or clock gate whose outputs go unread must stay all the same
setattr -set keep 1 t:RM_IHPSG13_* t:$kit_clock_gate

# keep the top's children apart until they are counted
set units [split [string trim [tee -q -s result.string select -list-mod =$design_top %M]] "\n"]
foreach module [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"] {
  foreach unit $synth_units {
    if {[string match "${unit}\$*" $module] || $module eq $unit} { lappend units $module }
  }
}
set units [lsort -unique $units]
foreach unit $units { setattr -mod -set keep_hierarchy 1 $unit }
synth -top $design_top -flatten -run :fine -extra-map $synth_adder_map
synth -top $design_top -run fine:check -noabc -extra-map $synth_adder_map
chformal -remove
delete t:\$print
opt -purge

# registers take the name of the signal they drive
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
yosys rename -wire -suffix _reg t:\$_*DLATCH*

dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

set constraints $out/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell sg13g2_buf_4"
puts $stream "set_load 6.0"
close $stream
abc -script $synth_abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $synth_period_ps

splitnets
opt_clean -purge
hilomap -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
opt_clean -purge

# counts by unit, before flattening
tee -q -o $out/reports/synth_stat_units.json stat -json {*}$liberty_args
tee -q -o $out/reports/synth_stat_units.txt stat {*}$liberty_args

foreach unit $units { setattr -mod -unset keep_hierarchy $unit }
flatten
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
yosys rename -wire -suffix _reg t:sg13g2_*df*

tee -o $out/reports/synth_check.txt check -mapped
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v.tmp
file rename -force $out/1_synth.v.tmp $out/1_synth.v
