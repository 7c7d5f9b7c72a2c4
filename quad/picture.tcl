# Picture of the trial top: the four abstracts in their column, the top's repeaters, clock buffers and wires

source flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(VIEW_LEF)
read_def $::env(DEF)
save_image -resolution $::env(RESOLUTION) $::env(PNG)
