proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set script [file normalize [info script]]
set database [setting STAGE_INPUT build/flow/6_final.odb]
set views [setting CHECK_VIEWS build/flow/views]
set sdc [setting CHECK_SDC constraints/sittang_demap_func.sdc]
set work [setting CHECK_DIR build/liberty_check]
set corners [setting CHECK_CORNERS {slow typ fast}]
set session_limit 1800                  ;# seconds

proc ns {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

# CONSTRAINTS
# As for the views: the functional SDC without driving cells and with the clock propagated. Both
# views count their port budgets from a clock pin of their own (the flat view from the register
# nearest the mean arrival, the model from its clk pin), so the times at the ports differ by the
# insertion delay. Slacks are therefore compared at the flat view's port times, and clock
# reconvergence pessimism removal is off, because the common clock path it credits to a port path
# lies outside the block once the model is placed on the chip.
proc read_constraints {sdc} {
  rename ::set_driving_cell {}
  proc ::set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc $sdc
  sta::set_crpr_enabled 0
}

# PORT TABLE
# One line for each port and check: the worst slack, the port time (input arrival or output
# required time) and the figure that the model states for that path, in ns, or none for a port
# without a timed path. For an output the figure is the clock to output delay. For an input it is
# the setup or hold time at the port against the clock at clk, which is the data delay inside the
# block and the check's own margin, less (for hold, minus) the clock latency of the capturing pin.
proc write_table {path} {
  set table [open $path.new w]
  puts $table "# written by scripts/check_liberty.tcl, $::env(CHECK_SESSION) view at the $::env(CHECK_CORNER) corner"
  set clock_ports [lmap pin [get_property [all_clocks] sources] {get_full_name $pin}]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
      puts $table [list port $name $direction clock]
      continue
    }
    if {$direction in {power ground}} {
      puts $table [list port $name $direction supply]
      continue
    }
    puts $table [list port $name $direction data]
    foreach {check delay} {setup max hold min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
      } else {
        set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
      }
      set worst ""
      foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
          set worst $end
        }
      }
      if {$worst eq ""} {
        puts $table [list check $name $check none]
        continue
      }
      set arrival [$worst data_arrival_time]
      if {$direction eq "input"} {
        set port_time [[[$worst path] start_path] arrival]
        set inside [expr {$arrival - $port_time}]
        if {![$worst is_check]} {
          set figure $inside
        } elseif {$check eq "setup"} {
          set figure [expr {$inside + [$worst margin] - [$worst target_clk_delay]}]
        } else {
          set figure [expr {[$worst target_clk_delay] + [$worst margin] - $inside}]
        }
      } else {
        set port_time [$worst data_required_time]
        set figure $arrival
      }
      puts $table [list check $name $check [ns [$worst slack]] [ns $port_time] [ns $figure]]
    }
  }

  # Clock figures without derate, as the model's clock tree paths are written.
  unset_timing_derate
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 4
  set report [sta::redirect_string_end]
  set edges ""
  foreach line [split $report \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
      set edges $from,$to
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
      if {$edges eq ""} {
        error "latency without its edges in the clock latency report:\n$report"
      }
      puts $table [list clock $edges $early $late]
      set edges ""
    }
  }
  puts $table done
  close $table
  file rename -force $path.new $path
}

# FLAT SESSION
if {[setting CHECK_SESSION ""] eq "flat"} {
  source $::env(FLOW_VARS)
  set_thread_count $::env(FLOW_THREADS)
  set corner $::env(CHECK_CORNER)
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_db $database
  read_spef $views/sittang_demap_$corner.spef
  read_constraints $sdc
  write_table $work/${corner}_flat.txt
  exit 0
}

# MODEL SESSION
if {[setting CHECK_SESSION ""] eq "model"} {
  set corner $::env(CHECK_CORNER)
  set lib $views/sittang_demap_$corner.lib
  read_liberty $lib
  set cell [get_lib_cells sittang_demap_$corner/sittang_demap]

  # Wrapper netlist with the model's ports
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [get_name $port]
    set direction [sta::liberty_port_direction $port]
    if {[$port is_bus]} {
      if {![regexp {\[(-?\d+):(-?\d+)\]$} [$port bus_name] -> from to]} {
        error "no range in bus [$port bus_name] of $lib"
      }
      lappend declarations "  $direction \[$from:$to\] $name;"
    } else {
      lappend declarations "  $direction $name;"
    }
    lappend names $name
    lappend connections "    .$name\($name\)"
  }
  $ports finish
  set wrapper $work/sittang_demap_${corner}_wrapper.v
  set netlist [open $wrapper w]
  puts $netlist "// Written by scripts/check_liberty.tcl from $lib."
  puts $netlist "module sittang_demap_wrapper ([join $names {, }]);"
  puts $netlist [join $declarations \n]
  puts $netlist "  sittang_demap model (\n[join $connections ,\n]\n  );"
  puts $netlist endmodule
  close $netlist

  read_verilog $wrapper
  link_design sittang_demap_wrapper
  read_constraints $sdc
  write_table $work/${corner}_model.txt
  exit 0
}

# CORNERS
# Run without CHECK_SESSION, the script starts itself twice for each corner, once flat in OpenROAD
# and once on the model in OpenSTA, so that every session has only one corner loaded.
proc read_table {path} {
  set ports [dict create]
  set checks [dict create]
  set clock [dict create]
  set complete 0
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch -- [lindex $line 0] {
      port {
        dict set ports [lindex $line 1] [lrange $line 2 3]
      }
      check {
        dict set checks [lindex $line 1],[lindex $line 2] [lrange $line 3 end]
      }
      clock {
        dict set clock [lindex $line 1] [lrange $line 2 3]
      }
      done {
        set complete 1
      }
      default {
        close $file
        error "unparsed line in $path: $line"
      }
    }
  }
  close $file
  if {!$complete} {
    error "$path is incomplete"
  }
  return [list $ports $checks $clock]
}

# TOLERANCE
# For every port but the clock, and for setup and for hold, the model's worst slack at the flat
# view's port times must lie within max(50 ps, 3% of F) of the flat worst slack, F being the flat
# figure of the port table. A slack moves by exactly what the model's arc or constraint is off, so
# the rule holds the model's own figure to 3%. The model's clock tree figures are held to the same
# rule, with F the flat latency.
proc limit {figure} {
  return [expr {max(0.050, 0.03 * abs($figure))}]
}

proc run_session {tool session corner} {
  set log $::work/${corner}_$session.log
  set ::env(CHECK_SESSION) $session
  set ::env(CHECK_CORNER) $corner
  file delete $::work/${corner}_$session.txt
  if {$tool eq "openroad"} {
    set command [list openroad -no_init -exit $::script]
  } else {
    set command [list sta -no_init -no_splash -exit $::script]
  }
  set status [catch {exec timeout $::session_limit {*}$command >& $log} message]
  unset ::env(CHECK_SESSION) ::env(CHECK_CORNER)
  if {$status} {
    puts "FAIL: $corner $session session ended with an error or ran past $::session_limit s, see $log"
    if {[file exists $log]} {
      set text [open $log]
      puts [join [lrange [split [string trimright [read $text]] \n] end-9 end] \n]
      close $text
    }
    return 0
  }
  return 1
}

file mkdir $work
set failed_corners {}
foreach tool {openroad sta timeout} {
  if {[auto_execok $tool] eq ""} {
    puts "FAIL: $tool is not installed"
    exit 1
  }
}
if {![llength $corners]} {
  puts "FAIL: no corners named"
  exit 1
}
if {![info exists ::env(FLOW_VARS)] || ![file exists $::env(FLOW_VARS)]} {
  puts "FAIL: no FLOW_VARS file"
  exit 1
}

foreach corner $corners {
  set missing {}
  foreach path [list $database $sdc $views/sittang_demap_$corner.lib $views/sittang_demap_$corner.spef] {
    if {![file exists $path]} {
      lappend missing $path
    }
  }
  if {[llength $missing]} {
    puts "FAIL: $corner: missing [join $missing {, }]"
    lappend failed_corners $corner
    continue
  }
  if {![run_session openroad flat $corner] || ![run_session sta model $corner]} {
    lappend failed_corners $corner
    continue
  }
  if {[catch {
    lassign [read_table $work/${corner}_flat.txt] flat_ports flat_checks flat_clock
    lassign [read_table $work/${corner}_model.txt] model_ports model_checks model_clock
  } message]} {
    puts "FAIL: $corner: $message"
    lappend failed_corners $corner
    continue
  }

  # Ports and directions
  # write_timing_model turns the supply pins into signal inputs, so their direction is only noted.
  set misses {}
  set supplies {}
  dict for {name kind} $flat_ports {
    if {![dict exists $model_ports $name]} {
      lappend misses "$name is missing from the model"
    } elseif {[lindex $kind 1] eq "supply"} {
      lappend supplies "$name ([lindex [dict get $model_ports $name] 0] in the model)"
    } elseif {[dict get $model_ports $name] ne $kind} {
      lappend misses "$name is [join $kind { }] flat but [join [dict get $model_ports $name] { }] in the model"
    }
  }
  dict for {name kind} $model_ports {
    if {![dict exists $flat_ports $name]} {
      lappend misses "$name is in the model only"
    }
  }

  # Slacks at the flat view's port times
  set compared 0
  set compared_ports [dict create]
  set worst_difference -1
  set worst_text ""
  set unconstrained [dict create]
  dict for {key flat} $flat_checks {
    lassign [split $key ,] name check
    if {![dict exists $model_checks $key]} continue
    set model [dict get $model_checks $key]
    if {[lindex $flat 0] eq "none" && [lindex $model 0] eq "none"} {
      dict lappend unconstrained $name $check
      continue
    }
    if {[lindex $flat 0] eq "none" || [lindex $model 0] eq "none"} {
      lappend misses "$name $check is timed in one view only (flat [lindex $flat 0], model [lindex $model 0])"
      continue
    }
    lassign $flat flat_slack flat_time figure
    lassign $model model_slack model_time
    set input [expr {[lindex [dict get $flat_ports $name] 0] eq "input"}]
    set sign [expr {($input == ($check eq "setup")) ? 1 : -1}]
    set shifted [expr {$model_slack + $sign * ($model_time - $flat_time)}]
    set difference [expr {$shifted - $flat_slack}]
    set allowed [limit $figure]
    incr compared
    dict set compared_ports $name 1
    set text [format "%s %s: flat %.3f ns, model %.3f ns, difference %.0f ps, limit %.0f ps" \
      $name $check $flat_slack $shifted [expr {$difference * 1000}] [expr {$allowed * 1000}]]
    if {abs($difference) > $worst_difference} {
      set worst_difference [expr {abs($difference)}]
      set worst_text "$name $check (limit [format %.0f [expr {$allowed * 1000}]] ps)"
    }
    if {abs($difference) > $allowed} {
      lappend misses $text
    }
  }
  dict for {key model} $model_checks {
    set name [lindex [split $key ,] 0]
    if {[dict exists $flat_checks $key] || ![dict exists $flat_ports $name]} continue
    if {[lindex [dict get $flat_ports $name] 1] ne "supply"} {
      lappend misses "[join [split $key ,] { }] is checked in the model only"
    }
  }

  # Clock tree figures
  # The model has no minimum pulse width arcs, so its clock pin carries only these latencies.
  if {![dict size $flat_clock]} {
    lappend misses "no clock latency in the flat view"
  }
  dict for {edges figures} $flat_clock {
    if {![dict exists $model_clock $edges]} {
      lappend misses "clock $edges latency is missing from the model"
      continue
    }
    foreach side {early late} flat_figure $figures model_figure [dict get $model_clock $edges] {
      set difference [expr {$model_figure - $flat_figure}]
      set allowed [limit $flat_figure]
      if {abs($difference) > $allowed} {
        lappend misses [format "clock %s %s latency: flat %.3f ns, model %.3f ns, difference %.0f ps, limit %.0f ps" \
          $edges $side $flat_figure $model_figure [expr {$difference * 1000}] [expr {$allowed * 1000}]]
      }
    }
  }
  dict for {edges figures} $model_clock {
    if {![dict exists $flat_clock $edges]} {
      lappend misses "clock $edges latency is in the model only"
    }
  }

  foreach miss $misses {
    puts "  miss: $miss"
  }
  if {[llength $supplies]} {
    puts "  supply pins, not timed: [join $supplies {, }]"
  }
  if {[dict size $unconstrained]} {
    set listed [lmap {name checks} $unconstrained {expr {[llength $checks] == 2 ? $name : "$name ($checks)"}}]
    puts "  unconstrained in both views: [join $listed {, }]"
  }
  set verdict [expr {[llength $misses] || !$compared ? "FAIL" : "pass"}]
  puts [format "%s: %s: %d ports and %d checks compared, worst difference %.0f ps at %s, %d misses" \
    $verdict $corner [dict size $compared_ports] $compared [expr {$worst_difference * 1000}] $worst_text [llength $misses]]
  if {$verdict eq "FAIL"} {
    lappend failed_corners $corner
  }
}

if {[llength $failed_corners]} {
  puts "check_liberty: failed at [join $failed_corners {, }]"
  exit 1
}
puts "check_liberty: all corners passed"
