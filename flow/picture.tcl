foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells and macros, without the supply straps over them
set hidden {}
foreach layer {M2 M5 M6 M7 M8 M9} {
  lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -width 1600 {*}$hidden $::env(OUT)
