source flow/settings/$::env(GFE_LEVEL).tcl
source flow/libraries.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(GFE_BUILD)/$::env(GFE_STAGE).def

save_image -width $::env(GFE_WIDTH) $::env(GFE_IMAGE)
