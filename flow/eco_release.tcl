# Functional ECO of release 1.1 on the routed layout of release 1.0, metal only.
#
# Release 1.0 answered a covariance read SLVERR with data 0 when the next occasion's first beat came while the read
# was in flight. In its netlist u_regs._2376_ forms ok = !(disturbed || cov_blocked). ok gates the fetched word into
# cross_result, and through u_regs._2377_ and the OAI u_regs._2382_ it also forms the error of both refusals: the
# read issued in accumulate (ISSUE with cov_blocked, net u_regs._1224_) and the one disturbed in flight. The change:
# - both inputs of u_regs._2376_ go to a tie-high net, so ok is 1 and the fetched word is always taken;
# - u_regs._2382_/B goes from !ok to u_regs._1224_, so the OAI gives !(ISSUE && cov_blocked): an error only for the
#   read refused at issue, as the corrected RTL has it.
# No cell is added, moved, resized or removed. The disturbed register, its next-state gates and u_regs._2377_ stay in
# place, unread but for the register's scan path.
source [file join [file dirname [info script]] stage_setup.tcl]

set base_db [setting ECO_BASE_DB ""]
if {$base_db eq "" || ![file exists $base_db]} {
  error "eco: no base layout '$base_db'"
}

read_corner_libraries
read_db $base_db
read_built_timing
hook after_read_design

set summary $reports_dir/eco_summary.txt
file delete $summary
set block [ord::get_db_block]

proc cell_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the base layout"
  }
  return $inst
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# the gates, as the base layout has them
set gate [cell_of {u_regs._2376_}]
set oai [cell_of {u_regs._2382_}]
foreach {inst pattern} [list $gate AND2x* $oai OAI21x*] {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "eco: [$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
}
set disturbed [cell_of {u_regs.disturbed$_SDFFE_PP0P_}]
set issue_refused [net_of [cell_of {u_regs._2379_}] Y]

# the nearest tie-high cell, whose net is rerouted with its new loads
set gate_box [$gate getBBox]
set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
set tie ""
set tie_distance 0
foreach inst [$block getInsts] {
  if {![string match TIEHIx1_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [net_of $inst H]
  if {[llength [$net getBTerms]] != 0} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $gate_x) + abs(([$box yMin] + [$box yMax]) / 2 - $gate_y)}]
  if {$tie eq "" || $distance < $tie_distance} {
    set tie $inst
    set tie_distance $distance
  }
}
if {$tie eq ""} {
  error "eco: no tie-high cell"
}
set tie_net [net_of $tie H]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
append_line $summary [format "tie %s (net %s, %d pins), %.1f um from the gate" [$tie getName] [$tie_net getName] \
  [llength [$tie_net getITerms]] [expr {$tie_distance / double($dbu)}]]

# each pin with the net it must have in the base layout and the net it moves to
set moves [list \
  $gate A [net_of [cell_of {_9048_}] Y] $tie_net \
  $gate B [net_of $disturbed QN] $tie_net \
  $oai B [net_of [cell_of {u_regs._2377_}] Y] $issue_refused]
if {[$issue_refused getName] ne [[net_of $oai A1] getName]} {
  error "eco: u_regs._2382_/A1 is not on [$issue_refused getName]"
}

global_route -start_incremental
set touched {}
foreach {inst pin old new} $moves {
  set iterm [$inst findITerm $pin]
  if {[[$iterm getNet] getName] ne [$old getName]} {
    error "eco: [$inst getName]/$pin is on [[$iterm getNet] getName], not [$old getName]"
  }
  $iterm disconnect
  $iterm connect $new
  lappend touched $old $new
  append_line $summary "[$inst getName]/$pin moved from [$old getName] to [$new getName]"
}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set drc_report $reports_dir/eco_route_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1 \
  {*}[hook detailed_route_options]
hook check_routed_wiring $summary
append_line $summary "router violations [count_router_violations $drc_report]"

write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells [list FILLER*_ASAP7_75t_* $tap_master] $results_dir/final.v
write_sdc $results_dir/final.sdc

set drc_report $reports_dir/eco_final_drc.rpt
drt::check_drc -output_file $drc_report
append_line $summary "drc markers [count_router_violations $drc_report]"
append_line $summary [format "signal wire %.0f um" [signal_wire_length]]

extract_routed $results_dir/final.spef
report_corner_slack $summary "eco"
report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $reports_dir/eco_paths.rpt
report_checks -path_delay min -corner ss -group_path_count 10 -digits 1 >> $reports_dir/eco_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 >> $reports_dir/eco_paths.rpt
report_checks -through [get_pins {u_regs._2382_/Y}] -digits 1 >> $reports_dir/eco_paths.rpt
report_design_area >> $summary
