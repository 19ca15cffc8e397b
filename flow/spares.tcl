# Spare gates for later metal-only fixes, placed by unit after the first global placement. Each group has a tie-low
# cell that holds every input of its gates, and a tie-high cell left free. No spare is a flop, because a flop off the
# scan chains would break full scan.
set block [ord::get_db_block]
set db [ord::get_db]

# cells of each unit region: lanes by pair, other units by their first name segment under the top
proc spare_region {name} {
  if {[string first $::name_prefix $name] == 0} {
    set name [string range $name [string length $::name_prefix] end]
  }
  if {[regexp {^g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    return [format "lane_pair_%d" [expr {$lane / 2}]]
  }
  if {[regexp {^([A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

set members [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set region [spare_region [$inst getName]]
  if {$region ne ""} {
    lassign [$inst getLocation] x y
    dict lappend members $region [list $x $y]
  }
}

set group_cells [expr {[llength $spare_gate_masters] + 2}]
set low_master [$db findMaster $spare_tie_low_master]
set high_master [$db findMaster $spare_tie_high_master]
set report [open $reports_dir/spares.txt w]
puts $report [format "%-16s %8s %7s %6s" region cells groups spares]
set total_groups 0
set total_cells 0

foreach region [lsort [dict keys $members]] {
  set locations [dict get $members $region]
  set count [llength $locations]
  if {$count < $spare_region_min_cells} {
    puts $report [format "%-16s %8d %7d %6d" $region $count 0 0]
    continue
  }
  set groups [expr {max(1, int(round($count * $spare_fraction / $group_cells)))}]

  # groups at evenly spaced cells of the region, taken in order of x
  set locations [lsort -integer -index 0 $locations]
  for {set group 0} {$group < $groups} {incr group} {
    lassign [lindex $locations [expr {int(($group + 0.5) * $count / $groups)}]] x y
    set prefix "spare_${region}_$group"
    set tie_net [odb::dbNet_create $block ${prefix}_tied]
    set low [odb::dbInst_create $block $low_master ${prefix}_tie_low]
    foreach iterm [$low getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    set high [odb::dbInst_create $block $high_master ${prefix}_tie_high]
    set cells [list $low $high]
    set index 0
    foreach master_name $spare_gate_masters {
      set gate [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_gate_$index]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend cells $gate
      incr index
    }
    foreach cell $cells {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      $cell setDoNotTouch 1
      incr x [[$cell getMaster] getWidth]
    }
    incr total_cells [llength $cells]
  }
  incr total_groups $groups
  puts $report [format "%-16s %8d %7d %6d" $region $count $groups [expr {$groups * $group_cells}]]
}

set design_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
    incr design_cells
  }
}
puts $report [format "spares: %d cells in %d groups, %.2f%% of %d cells" $total_cells $total_groups \
  [expr {100.0 * $total_cells / $design_cells}] $design_cells]
close $report
puts "spares: $total_cells cells in $total_groups groups"
