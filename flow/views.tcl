source $::env(FLOW_VARS)
set_thread_count $::env(FLOW_THREADS)

# ONE CORNER
# With several corners loaded, a model takes the slow corner's clock to output, which hides hold
# at the chip level. So each session loads one corner.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# PARASITICS
# The kit's extraction rules are nominal. Capacitance is scaled by the spread of the kit's other
# rule sets, up 12% at the slow corner and down 12% at the fast one.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(VIEW_DIR)/sittang_demap_$corner.spef
write_spef $spef.nominal

set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set nominal [open $spef.nominal]
set text [read $nominal]
close $nominal
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
  error "no capacitance unit in $spef.nominal"
}
set scaled [open $spef w]
puts -nonewline $scaled $text
close $scaled
file delete $spef.nominal
read_spef $spef

# CONSTRAINTS
# The models come from the functional constraints without drivers, because write_timing_model
# counts the clock port's driving cell into every arc. The SDC's derates are recorded, so that
# they can be set again after the derate-free timing of the input constraints.
rename set_driving_cell {}
proc set_driving_cell {args} {}
rename set_timing_derate sdc_timing_derate
proc set_timing_derate {args} {
  lappend ::sdc_derates $args
  sdc_timing_derate {*}$args
}
set ::clock_tree_built 1
read_sdc constraints/sittang_demap_func.sdc

# VIEWS
# OpenSTA keeps each net's reduced SPEF network, port load included, until the SPEF is read again.
# The SDC has already timed the block with the output loads, which write_timing_model would then
# count twice, in the clock-to-output arrival and again through the arc's load index. So the SPEF
# is read again before the model, and once more after it to give the timing below its loads back.
read_spef $spef
set liberty $::env(VIEW_DIR)/sittang_demap_$corner.lib
write_timing_model -library_name sittang_demap_$corner -cell_name sittang_demap $liberty
read_spef $spef

# OCV IN THE INPUT CONSTRAINTS
# write_timing_model drops the derates while it times the arcs. The chip derates the
# clock-to-output arcs again as cell delays, but not the setup and hold values, which would read
# about 5% of the inside path optimistic. The worst margin of each input and data edge is therefore
# timed with and without the SDC's derates, and the difference is added to every value of that
# pin's setup (or hold) table. The margin excludes the port arrival, which the derate also moves
# through the reference pin. Recovery and removal count as setup and hold, as in the model.
proc input_margins {} {
  set margins [dict create]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {check delay sign} {setup max 1 hold min -1} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1] {
          if {![$end is_check]} continue
          set margin [expr {[$end slack] + $sign * [[[$end path] start_path] arrival]}]
          set key [list $name $check $edge]
          if {![dict exists $margins $key] || $margin < [dict get $margins $key]} {
            dict set margins $key $margin
          }
        }
      }
    }
  }
  return $margins
}

set derated [input_margins]
unset_timing_derate
set underated [input_margins]
foreach derate $sdc_derates {
  sdc_timing_derate {*}$derate
}
set shifts [dict create]
dict for {key margin} $derated {
  dict set shifts $key [sta::time_sta_ui [expr {[dict get $underated $key] - $margin}]]
}

set file [open $liberty]
set text [read $file]
close $file
if {![regexp {time_unit\s*:\s*"1ns"} $text]} {
  error "$liberty is not in ns"
}
regsub {comment\s*:\s*"";} $text {comment : "written by flow/views.tcl";} text

# Constraint tables
set pin ""
set check ""
set table ""
set patched [dict create]
set lines {}
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
    set check ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $line -> check]} {
  } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table]} {
  } elseif {[regexp {^\s*values\(} $line] && [regexp {^(rise|fall)_constraint$} $table -> edge]
            && [dict exists $shifts [list $pin $check $edge]]} {
    set key [list $pin $check $edge]
    if {![regexp {^(\s*values\()(.*)(\);\s*)$} $line -> head body tail]} {
      error "unparsed $check $table of $pin in $liberty: $line"
    }
    set rows {}
    foreach {quoted row} [regexp -all -inline {"([^"]*)"} $body] {
      set values {}
      foreach value [split $row ,] {
        set value [string trim $value]
        if {![string is double -strict $value]} {
          error "unparsed $check $table of $pin in $liberty: $line"
        }
        lappend values [format %.5f [expr {$value + [dict get $shifts $key]}]]
      }
      lappend rows "\"[join $values ,]\""
    }
    if {![llength $rows]} {
      error "unparsed $check $table of $pin in $liberty: $line"
    }
    set line $head[join $rows {, }]$tail
    dict set patched $key 1
  }
  lappend lines $line
}
set missing {}
foreach key [dict keys $shifts] {
  if {![dict exists $patched $key]} {
    lappend missing [join $key]
  }
}
if {[llength $missing]} {
  error "no constraint table in $liberty for [join $missing {, }]"
}
set file [open $liberty w]
puts -nonewline $file [join $lines \n]
close $file
set range [lsort -real [dict values $shifts]]
puts [format "%s: %d input constraint tables shifted by %.1f to %.1f ps" $liberty [dict size $patched] \
  [expr {1000 * [lindex $range 0]}] [expr {1000 * [lindex $range end]}]]

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
