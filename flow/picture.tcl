# Layout picture

source flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF)

# hide the supply straps so that the cells show
set straps {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend straps {*}[$net getSWires]
  }
}
foreach wire $straps {
  odb::dbSWire_destroy $wire
}

save_image -resolution $::env(RESOLUTION) $::env(PNG)
