# Router rule check of a routed database in a box
# Usage: ECO_DB=file.odb ECO_BOX="x1 y1 x2 y2" (database units) ECO_DRC=report
#        openroad -exit -no_init -threads N flow/spare_drc.tcl
# Runs in a session of its own, so that the router reads the database as
# written and no state of an earlier check is reused.
source flow/settings.tcl
set_thread_count $threads
set start [clock seconds]
read_db $::env(ECO_DB)
set box $::env(ECO_BOX)
if {[llength $box] != 4} {
  error "eco: ECO_BOX holds [llength $box] values, not 4"
}
file delete $::env(ECO_DRC)
drt::check_drc -box $box -output_file $::env(ECO_DRC)
if {![file exists $::env(ECO_DRC)]} {
  error "eco: the rule check wrote no report"
}
puts "eco: rule check of [file tail $::env(ECO_DB)] in $box, [expr {[clock seconds] - $start}] s"
