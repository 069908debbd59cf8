yosys -import
source $::env(UNIT_SIZES_VARS)
set top $::env(DESIGN_NAME)
set out $::env(UNIT_SIZES_DIR)

# LIBRARIES
read_liberty -lib {*}$::env(ADDITIONAL_LIBS)
set macros [tee -q -s result.string select -list-mod =*]
design -reset

read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses {*}$::env(LIB_FILES)
set flops [tee -q -s result.string select -list-mod =A:liberty_cell =t:\$_*DFF* %m %i]

set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# SCAN VIEW
# The netlist as the floorplan stage sizes it: ABC's buffers removed, one tie cell for every
# tied pin, and every flop swapped for its scan version. On this kit the scan version of
# sg13g2_dfrbpq_1 is sg13g2_sdfrbpq_1, so the swap goes by name.
lassign $::env(MIN_BUF_CELL_AND_PORTS) buffer_cell buffer_in buffer_out
lassign $::env(TIEHI_CELL_AND_PORT) tiehi_cell tiehi_port
lassign $::env(TIELO_CELL_AND_PORT) tielo_cell tielo_port
set map [open $out/scan_view.v w]
foreach cell [tee -q -s result.string select -list-mod =sg13g2_buf_* =sg13g2_dlygate*] {
  puts $map "module $cell ($buffer_in, $buffer_out);\n  input $buffer_in;\n  output $buffer_out;\n  assign $buffer_out = $buffer_in;\nendmodule"
}
puts $map "module $tiehi_cell ($tiehi_port);\n  output $tiehi_port;\n  assign $tiehi_port = 1'b1;\nendmodule"
puts $map "module $tielo_cell ($tielo_port);\n  output $tielo_port;\n  assign $tielo_port = 1'b0;\nendmodule"
close $map

set scan_swap {}
foreach flop $flops {
  set scan_flop [string map {sg13g2_d sg13g2_sd} $flop]
  if {$scan_flop ne $flop && [lsearch -exact $flops $scan_flop] >= 0} {
    lappend scan_swap -map $flop $scan_flop
  }
}

proc write_scan_view {file} {
  global out scan_swap lib_args tiehi_cell tiehi_port tielo_cell tielo_port
  techmap -map $out/scan_view.v
  opt_clean -purge
  hilomap -hicell $tiehi_cell $tiehi_port -locell $tielo_cell $tielo_port
  chtype {*}$scan_swap
  tee -q -o $file stat -json {*}$lib_args
}

# RTL
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top]
foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
  lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args {*}$::env(SYNTH_SLANG_ARGS) {*}$::env(VERILOG_FILES) $::env(CLKGATE_MAP_FILE)
setattr -unset init
hierarchy -check -top $top
opt_clean -purge

# UNITS
# Every instance in the top is a unit, and a module below it keeps its hierarchy too, so that a
# large sub-block can be listed. Wrappers, which instantiate kit cells, are flattened into their
# parents. Apart from this and -hieropt, which still carries constants and unused outputs across
# the boundaries, the commands are those of the flow's synthesis script.
set units [tee -q -s result.string select -list-mod $top/c:* %M =A:liberty_cell %d]
setattr -mod -set keep_hierarchy 1 * =A:liberty_cell %C %m %d
setattr -mod -set keep_hierarchy 1 $top/c:* %M =A:liberty_cell %d

# SYNTHESIS
set synth_args [list -hieropt -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $top -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
set abc_script [expr {$::env(ABC_AREA) ? "abc_area.script" : "abc_speed.script"}]
abc -script $::env(FLOW_HOME)/scripts/$abc_script {*}$lib_args {*}$dont_use_args \
  -constr $out/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell $tiehi_cell $tiehi_port -locell $tielo_cell $tielo_port
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
check -assert -mapped

# REPORTS
write_verilog -noattr -nohex -nodec $out/units.v
tee -q -o $out/units_synth.json stat -json {*}$lib_args
write_scan_view $out/units_scan.json

# CELL LISTS
set lists [open $out/cells.txt w]
foreach flop $flops {
  puts $lists "flop $flop"
}
foreach macro $macros {
  puts $lists "macro $macro"
}
foreach unit $units {
  puts $lists "unit $unit"
}
foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
  puts $lists "area $cell [rtlil::get_attr -string -mod $cell area]"
}
close $lists

# FLAT NETLIST OF THE FLOW
design -reset
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
read_verilog $::env(UNIT_SIZES_FLAT)
hierarchy -top $top
tee -q -o $out/flat_synth.json stat -json {*}$lib_args
write_scan_view $out/flat_scan.json

