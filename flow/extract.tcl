# The ECO stage sources this file again once it has written its database.
if {![info exists block]} { source flow/load.tcl }

# NOMINAL EXTRACTION
# Extraction rewrites the wires in memory, so this session writes only the parasitics and never
# the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set prefix $::env(SPEF_PREFIX)
write_spef $prefix.nominal.spef

# CORNER SCALING
# Capacitance goes up 12% at the slow corner and down 12% at the fast one, as sign-off extracts.
set nominal [open $prefix.nominal.spef]
set text [read $nominal]
close $nominal
foreach {corner scale} $::env(ROUTE_CAPACITANCE_SCALE) {
  set corner_text $text
  if {![regsub {\*C_UNIT 1 PF} $corner_text "*C_UNIT $scale PF" corner_text]} {
    error "no capacitance unit in $prefix.nominal.spef"
  }
  set spef [open $prefix.$corner.spef w]
  puts -nonewline $spef $corner_text
  close $spef
}
