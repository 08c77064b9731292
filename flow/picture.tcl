foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# supply straps hidden, and for a placed view the routing layers too
set hidden {}
foreach layer $::env(HIDDEN_LAYERS) {
  lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$hidden $::env(OUT)
