source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

read_design_libraries
read_db [setting DATABASE $results_dir/3_place.odb]
read_timing_setup
estimate_parasitics -placement

set summary [open $reports_dir/3_place_summary.txt w]
set paths $reports_dir/3_place_paths.rpt
file delete $paths

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc lane_of {name} {
  if {[regexp {lane\\?\[(\d+)\\?\]} $name -> lane]} {
    return $lane
  }
  return -
}

# worst path to a set of ends, one line a lane and the full path of the worst
proc report_stage {label ends {from {}}} {
  set options [list -path_delay max -group_path_count 10000 -endpoint_path_count 1]
  if {$from ne ""} {
    lappend options -from $from
  }
  set worst [dict create]
  foreach end [find_timing_paths -to $ends {*}$options] {
    set lane [lane_of [get_full_name [$end pin]]]
    set slack [$end slack]
    if {![dict exists $worst $lane] || $slack < [dict get $worst $lane]} {
      dict set worst $lane $slack
    }
  }
  if {[dict size $worst] == 0} {
    error "report: no path found for $label"
  }
  set lanes [lsort -integer [dict keys $worst]]
  set line [format "%-10s" $label]
  set stage_worst 1.0
  foreach lane $lanes {
    append line [format " %6s" [ps [dict get $worst $lane]]]
    set stage_worst [expr {min($stage_worst, [dict get $worst $lane])}]
  }
  puts $::summary [format "%s  worst %s" $line [ps $stage_worst]]
  set check [list -path_delay max -to $ends -fields {fanout cap slew} -digits 1]
  if {$from ne ""} {
    lappend check -from $from
  }
  puts "== $label"
  report_checks {*}$check >> $::paths
}

puts $summary "slow corner, func mode, estimated wires, ideal clocks"
puts $summary "wns [ps [sta::worst_slack_cmd max]] tns [ps [sta::total_negative_slack_cmd max]] hold wns [ps [sta::worst_slack_cmd min]]"
puts $summary ""
puts $summary [format "%-10s %s" stage "slack in ps, lanes 0 to 15"]
dict for {stage patterns} $lane_stage_registers {
  report_stage "stage $stage" [get_cells $patterns]
}
report_stage accumulate [get_pins $lane_ram_pattern/wdata_in*] [get_pins $lane_ram_pattern/rdata_out*]
report_stage "to sram" [get_pins $lane_ram_pattern/wdata_in*]
close $summary

report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths
report_design_area > $reports_dir/3_place_area.txt
if {[info procs report_path_causes] ne ""} {
  report_path_causes $reports_dir/3_place_causes.tsv
}

# congestion of a trial global route, which is not saved
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -verbose
