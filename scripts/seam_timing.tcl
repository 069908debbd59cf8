set corner $::env(SEAM_CORNER)
set mode $::env(SEAM_MODE)

# LIBERTY OF THE CORNER
# The corners are the flow's: the kit's cells at -40 C for the fast corner, and the SRAMs at their
# own fast corner of -55 C, which is the nearest that the kit ships.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $::env(SRAM_NAMES) {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# TWO INSTANCES AND THEIR EXTRACTION
read_verilog $::env(SEAM_NETLIST)
read_verilog $::env(SEAM_WRAPPER)
link_design sittang_demap_stack
foreach instance {u_upper u_lower} {
  read_spef -path $instance $::env(SEAM_SPEF)
}
read_sdc $::env(SEAM_SDC)

proc ns {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

# CROSSINGS
# One line for the worst setup and the worst hold path through each input of the lower
# instance that the upper one drives, at each skew of the lower clock against the upper one.
set links [lsort -dictionary [lmap net [get_nets *_link*] {get_full_name $net}]]
if {[llength $links] == 0} {
  error "seam_timing: no seam net in the wrapper"
}
puts "seam $mode $corner links [llength $links]"

foreach skew $::env(SEAM_SKEWS) {
  set_clock_latency -source $skew [get_ports clk_lower]
  foreach link $links {
    set pins {}
    foreach pin [get_pins -of_objects [get_nets $link]] {
      if {[string match u_lower/* [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    if {[llength $pins] != 1} {
      error "seam_timing: $link reaches [llength $pins] pins of u_lower"
    }
    set pin [get_full_name [lindex $pins 0]]
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -through [lindex $pins 0] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        puts "path $skew $pin $check none"
        continue
      }
      set end [lindex $ends 0]
      set start [get_full_name [[[$end path] start_path] pin]]
      set finish [get_full_name [[$end path] pin]]
      puts "path $skew $pin $check [ns [$end slack]] $start $finish"
    }
  }
}

# ANNOTATION AT THE SEAM
# Each extraction ends at its own instance's pins, so a seam net keeps only the upper instance's
# network. OpenSTA then counts the lower instance's load pins by their capacitance alone, without
# the lower instance's wire to them. Those pins are counted here.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set driver ""
set missing 0
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  if {[string match u_upper/* $driver] && [regexp {^  u_lower/\S+$} $line]} {
    incr missing
  }
}
puts "unannotated $missing"
puts "seam done"
