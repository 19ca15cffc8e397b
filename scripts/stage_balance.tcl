# the script sources itself under catch, so that any error ends in a FAIL line
if {![info exists ::stage_balance_inner]} {
  set ::stage_balance_inner 1
  if {[catch {source [info script]} message]} {
    puts "FAIL stage balance cannot run: $message"
    exit 1
  }
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL stage balance cannot run: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {message} {
  puts "FAIL stage balance cannot run: $message"
  exit 1
}

set netlist [need NETLIST]
set spef [need SPEF]
set sdc [need SDC]
set platform_dir [need PLATFORM_DIR]
set settings [need SETTINGS]
set top [need TOP]
set limit [expr {[info exists ::env(BALANCE_LIMIT_PS)] ? $::env(BALANCE_LIMIT_PS) : 120.0}]
# SELFTEST_BAD=1 damages one path, which must fail the check
set damage [expr {[info exists ::env(SELFTEST_BAD)] && $::env(SELFTEST_BAD) eq "1"}]
foreach file [list $netlist $spef $sdc $settings] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# stage registers, lane memories and lane count, as the layout flow names them; the macro's own settings file
# beside the flow settings overrides them, as settings.tcl sources it
set settings_files [list $settings]
set override [file join [file dirname $settings] settings_$top.tcl]
if {[file exists $override]} {
  lappend settings_files $override
}
foreach file $settings_files {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regexp {\nset lane_stage_registers \{(.*?)\n\}} $text -> stage_table
  regexp {\nset lane_ram_pattern \{([^\}]*)\}} $text -> ram_pattern
  regexp {\nset lane_count (\d+)} $text -> lane_count
}
if {![info exists stage_table] || ![info exists ram_pattern] || ![info exists lane_count]} {
  fail "no lane_stage_registers, lane_ram_pattern or lane_count in $settings_files"
}

# slow corner libraries
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    if {[llength $files] != 1} {
      fail "expected one SS library for $group $vt, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

# design, constraints and parasitics
read_verilog $netlist
link_design $top
read_sdc $sdc
# a netlist without its clock tree is timed on ideal clocks
if {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) eq "1"} {
  set clocks ideal
} else {
  set_propagated_clock [all_clocks]
  set clocks propagated
}
if {![read_spef $spef]} {
  fail "read_spef rejected $spef"
}

# a driver left without parasitics while it has loads means the SPEF belongs to another netlist
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation summary"
}
set loaded {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] == 0} {
    fail "unannotated driver $name not found in the netlist"
  }
  if {[llength [get_ports -quiet $name]] > 0} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $driver]
  }
  if {[llength $net] == 0} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0} {
    lappend loaded $name
  }
}
if {[llength $loaded] > 0} {
  fail "[llength $loaded] loaded drivers have no parasitics, such as [lindex $loaded 0]"
}
puts "read $netlist, $spef and $sdc, $clocks clocks, $unannotated drivers without loads left unannotated"

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc lane_of {name} {
  if {[regexp {lane\\?\[(\d+)\\?\]} $name -> lane]} {
    return $lane
  }
  return ""
}

# logic delay: data arrival at the end less the arrival at the launching register or memory output
proc logic_delay {end} {
  set points [get_property $end points]
  if {[llength $points] < 2} {
    return ""
  }
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

# registers end a stage at D, as the scan input is off in operation; stage 5 ends at the memory write
# data, so the paths into the memory's address and enables stay out
proc stage_ends {stage} {
  if {$stage eq "5"} {
    return [get_pins -quiet $::ram_pattern/wdata_in*]
  }
  set patterns {}
  foreach pattern [dict get $::stage_table $stage] {
    lappend patterns $pattern/D
  }
  return [get_pins -quiet $patterns]
}

proc stage_paths {stage count} {
  return [find_timing_paths -to [stage_ends $stage] -path_delay max -group_path_count $count -endpoint_path_count 1]
}

set stages [concat [dict keys $stage_table] 5]
if {[llength $stages] != 5} {
  fail "[llength $stages] lane stages found, 5 expected"
}

# optional damage: the last net of the worst path takes 300 ps
# path objects die with the next search, so only names are kept
if {$damage} {
  set worst_slack ""
  foreach stage $stages {
    foreach end [stage_paths $stage 1] {
      if {$worst_slack eq "" || [$end slack] < $worst_slack} {
        set worst_slack [$end slack]
        set points [get_property $end points]
        set driver [get_full_name [get_property [lindex $points end-1] pin]]
        set load [get_full_name [get_property [lindex $points end] pin]]
      }
    }
  }
  set_assigned_delay -net -from [get_pins $driver] -to [get_pins $load] 300
  puts "damage: net delay from $driver to $load set to 300 ps"
}

# worst path of every lane stage
set table [dict create]
set lanes {}
foreach stage $stages {
  set ends [stage_ends $stage]
  if {[llength $ends] == 0} {
    fail "no ends for stage $stage"
  }
  set found 0
  foreach end [stage_paths $stage 100000] {
    set name [get_full_name [$end pin]]
    set lane [lane_of $name]
    if {$lane eq ""} {
      fail "stage $stage end $name is in no lane"
    }
    set delay [logic_delay $end]
    if {$delay eq ""} {
      fail "path to $name has no launch point"
    }
    set slack [ps [$end slack]]
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    set start [get_full_name [get_property [lindex [get_property $end points] 0] pin]]
    set key [list $lane $stage]
    if {![dict exists $table $key] || $slack < [lindex [dict get $table $key] 0]} {
      dict set table $key [list $slack $arrival $delay $start $name]
    }
    if {[lsearch $lanes $lane] < 0} {
      lappend lanes $lane
    }
    incr found
  }
  if {$found == 0} {
    fail "no path found to stage $stage"
  }
}
set lanes [lsort -integer $lanes]
set expected_lanes {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend expected_lanes $lane
}
if {$lanes ne $expected_lanes} {
  fail "paths found in lanes $lanes, $lane_count lanes expected"
}

# per lane
puts ""
puts "worst slack in ps, slow corner, $clocks clocks, per lane and stage"
set header [format "%-5s" lane]
foreach stage $stages {
  append header [format " %8s" "stage $stage"]
}
puts $header
foreach lane $lanes {
  set line [format "%-5s" $lane]
  foreach stage $stages {
    if {![dict exists $table [list $lane $stage]]} {
      fail "lane $lane has no path in stage $stage"
    }
    append line [format " %8.1f" [lindex [dict get $table [list $lane $stage]] 0]]
  }
  puts $line
}

# per stage, worst over the lanes
puts ""
puts "stage  slack  arrival  logic  lane  start -> end"
set slowest ""
set fastest ""
foreach stage $stages {
  set worst ""
  foreach lane $lanes {
    set entry [dict get $table [list $lane $stage]]
    if {$worst eq "" || [lindex $entry 0] < [lindex $worst 0]} {
      set worst [linsert $entry end $lane]
    }
  }
  lassign $worst slack arrival delay start name lane
  puts [format "%-5s %6.1f %8.1f %6.1f  %4s  %s -> %s" $stage $slack $arrival $delay $lane $start $name]
  if {$slowest eq "" || $slack < [lindex $slowest 1]} {
    set slowest [list $stage $slack]
  }
  if {$fastest eq "" || $slack > [lindex $fastest 1]} {
    set fastest [list $stage $slack]
  }
}

set spread [expr {[lindex $fastest 1] - [lindex $slowest 1]}]
set verdict [expr {$spread <= $limit ? "PASS" : "FAIL"}]
puts ""
puts [format "%s stage balance: worst slack from %.1f ps (stage %s) to %.1f ps (stage %s), spread %.1f ps, at most %g ps, %d lanes" \
  $verdict [lindex $slowest 1] [lindex $slowest 0] [lindex $fastest 1] [lindex $fastest 0] $spread $limit [llength $lanes]]
if {$damage} {
  set caught [expr {$verdict eq "FAIL"}]
  puts "[expr {$caught ? "PASS" : "FAIL"}] stage balance self-test: the damaged path is [expr {$caught ? "caught" : "missed"}]"
  exit [expr {$caught ? 0 : 1}]
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
