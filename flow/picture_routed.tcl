source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def [setting DEF_FILE $results_dir/final.def]

# signal routing and memories, without supply straps or cell detail
set options {}
foreach {control value} {
  Nets/Power false Nets/Ground false Layers/M8 false Layers/M9 false
  Instances/Physical/* false
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution 0.12 {*}$options [setting IMAGE_FILE $results_dir/csie_routed.png]
