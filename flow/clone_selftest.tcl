source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl
source $flow_dir/clone.tcl

read_design_libraries
read_db $results_dir/3_1_global.odb

# one clone merged back into its original must stop the count check
set block [ord::get_db_block]
set clone ""
foreach inst [$block getInsts] {
  if {[regexp {_clone\d+$} [$inst getName]]} {
    set clone $inst
    break
  }
}
if {$clone eq ""} {
  error "clone selftest: no clone in $results_dir/3_1_global.odb"
}
set original [$block findInst [regsub {_clone\d+$} [$clone getName] ""]]
set output [[$original findITerm QN] getNet]
set moved [[$clone findITerm QN] getNet]
foreach iterm [$moved getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm connect $output
  }
}
odb::dbInst_destroy $clone
puts "clone selftest: [$original getName] takes the loads of its clone"
if {[catch {check_clone_counts $clone_register_patterns $clone_fanout_limit $clone_lane_patterns $lane_count} message]} {
  puts "clone selftest: the check stopped as it must: $message"
} else {
  error "clone selftest: the count check passed a netlist with a clone merged back"
}
