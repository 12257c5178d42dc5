foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the supply straps above Metal4 would hide the cells
set hidden {}
foreach control {Layers/Via4 Layers/Metal5 Layers/TopVia1 Layers/TopMetal1 Layers/TopVia2 Layers/TopMetal2} {
  lappend hidden -display_option [list $control false]
}
save_image -resolution 1.5 {*}$hidden $::env(PICTURE_PNG)
