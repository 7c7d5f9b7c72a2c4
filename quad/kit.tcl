# Views of the trial top: the kit at both corners and the level's abstract and Liberty views

source flow/corners.tcl
read_lef $::env(VIEW_DIR)/$::env(VIEW_NAME).lef
foreach view_corner {SS FF} {
  read_liberty -corner $view_corner $::env(VIEW_DIR)/$::env(VIEW_NAME)_$view_corner.lib
}
