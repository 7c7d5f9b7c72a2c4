# ASAP7 views at the slow and fast corners

define_corners SS FF

# Read the kit's views and procedures as kit.tcl gives them, with each slow-corner library read again for the fast corner.
# The macros have one view, which serves both corners.
rename read_liberty read_liberty_once
proc read_liberty {file} {
  foreach corner {SS FF} {
    read_liberty_once -corner $corner [string map [list _SS_ _${corner}_] $file]
  }
}
source flow/kit.tcl
rename read_liberty {}
rename read_liberty_once read_liberty
