# Spare list against a database

source flow/settings.tcl
source flow/kit.tcl
source flow/spares.tcl
set out $::env(FLOW_DIR)

read_db $::env(SPARE_DB)

# Move one spare by a site on request, to see the comparison fail.
if {[info exists ::env(MOVE_SPARE)]} {
  set inst [[ord::get_db_block] findInst $::env(MOVE_SPARE)]
  if {$inst eq "NULL"} {
    error "spares: no cell $::env(MOVE_SPARE) to move"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round($site_width * $dbu)}] $y
  $inst setPlacementStatus $status
  puts "spares: moved $::env(MOVE_SPARE) by one site"
}

check_spares [file rootname [file tail $::env(SPARE_DB)]] $out/spares.txt
