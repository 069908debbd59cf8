# DRIVER SIZING
# Raising a driver one drive strength of its own function keeps every net, so the wires and their
# parasitics stay valid. Both the route stage and the ECO size drivers this way.
proc stronger {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> family drive]} { return "" }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp {^(.*_)(\d+)$} [$candidate getName] -> other size]} continue
      if {$other ne $family || $size <= $drive || [$candidate getName] in $::env(DONT_USE_CELLS)} continue
      if {$best eq "" || $size < [lindex $best 0]} { set best [list $size $candidate] }
    }
  }
  return [lindex $best 1]
}

proc upsize_drivers {iterms} {
  set drivers [dict create]
  foreach pin $iterms {
    if {[$pin getNet] eq "NULL"} continue
    foreach driver [[$pin getNet] getITerms] {
      if {[$driver isOutputSignal]} { dict set drivers [[$driver getInst] getName] [$driver getInst] }
    }
  }
  set sized 0
  dict for {name driver} $drivers {
    set master [stronger [$driver getMaster]]
    if {$master eq ""} {
      puts "sizing: no stronger cell for $name ([[$driver getMaster] getName])"
      continue
    }
    puts "sizing: $name [[$driver getMaster] getName] to [$master getName]"
    $driver swapMaster $master
    incr sized
  }
  return $sized
}

# ANTENNA DIODES
proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(DIODE_CELL)} { incr count }
  }
  return $count
}
