source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def [setting DEF_FILE $results_dir/3_place.def]

set options {}
foreach {control value} {
  Nets/* false Layers/* false Layers/M1 true Layers/M4 true
  Instances/Physical/* false
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution 0.06 {*}$options [setting IMAGE_FILE $results_dir/csie_placed.png]
