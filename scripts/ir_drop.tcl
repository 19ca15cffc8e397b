# static IR drop of the routed layout at the power of a table (the sign-off's workload, or a simulated window), with
# the specification's SRAM powers

set platform $::env(PLATFORM_DIR)
set def_file $::env(DEF_FILE)
set power_file $::env(POWER_FILE)
set out_dir $::env(OUT_DIR)
set limit_pct 2.5
set supply 0.7
set scale [expr {[info exists ::env(SELFTEST_BAD)] ? 20.0 : 1.0}]
file mkdir $out_dir

# a judged failure exits 1, a check that cannot run exits 2
proc cannot_run {message} {
  puts "FAIL ir drop cannot run: $message"
  exit 2
}

foreach file [list $def_file $power_file] {
  if {![file exists $file]} {
    cannot_run "cannot read $file"
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}

# analyze_power_grid adds the Liberty power of every cell it can link (at default activity, 4.5 W here) on
# top of set_pdnsim_inst_power, so the kit's Liberty stays unread. This library only sets the command units
# (kohm, um) that the platform's layer resistances are given in.
set units_lib $out_dir/units.lib
set stream [open $units_lib w]
puts $stream {library (ir_drop_units) {
  time_unit : "1ps" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1pW" ;
  capacitive_load_unit (1, ff) ;
}}
close $stream
read_liberty $units_lib
read_def $def_file

# the platform leaves M8 and M9 without resistance, so take the extraction rules' values
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# fed over the block's M9 supply pins
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set pin_shapes 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          incr pin_shapes
        }
      }
    }
  }
  if {$pin_shapes == 0} {
    cannot_run "$net has no block pin on M9"
  }
}

# per-instance power of the workload run, the SRAMs at the specification's figures; with MACRO_LIBERTY=1 the
# SRAMs' own Liberty power of the run is added to those figures, as the sign-off power figure counts it
set add_macro_liberty [expr {[info exists ::env(MACRO_LIBERTY)] && $::env(MACRO_LIBERTY)}]
set macro_mw [dict create fakeregfile_64x64 1.5 fakeregfile_128x64 1.5 fakeram_256x128 4.0]
set total 0.0
set count 0
set rows 0
set stream [open $power_file]
gets $stream header
if {[lindex [split $header "\t"] 5] ne "total_w"} {
  cannot_run "$power_file has no total_w column"
}
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage watts
  if {![string is double -strict $watts]} {
    cannot_run "unreadable power in $power_file: $line"
  }
  incr rows
  if {[dict exists $macro_mw $cell]} {
    set watts [expr {[dict get $macro_mw $cell] * 1e-3 + ($add_macro_liberty ? $watts : 0.0)}]
  }
  set watts [expr {$watts * $scale}]
  if {$watts <= 0.0} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set name [string map {[ \\[ ] \\]} $name]
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    cannot_run "instance $name of the power file is not in the layout"
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
  incr count
}
close $stream
if {$count == 0} {
  cannot_run "no instance power read"
}
# The sign-off's table lists every instance of the layout; a table of a simulated window comes from the netlist,
# which has no filler or tap cells. Those have no power, so either count is complete, and any other is not.
set insts [llength [$block getInsts]]
set physical 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
    incr physical
  }
}
if {$rows != $insts && $rows != $insts - $physical} {
  cannot_run "$power_file lists $rows instances and the layout holds $insts, $physical of them filler and tap cells"
}
puts [format "power %.2f mW over %d instances" [expr {$total * 1e3}] $count]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set failed 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv \
    -enable_em -em_outfile $out_dir/$net.current.csv

  # worst drop at any cell or macro supply pin
  set worst 0.0
  set stream [open $out_dir/$net.voltage.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    set volts [lindex [split $line ","] end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $stream

  # every M9 node is a source, so the M8 to M9 vias carry the whole load current, which must be the
  # power read divided by the supply
  set fed 0.0
  set stream [open $out_dir/$net.current.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line ","]
    set layers [lsort [list [lindex $fields 0] [lindex $fields 3]]]
    if {$layers eq {M8 M9}} {
      set fed [expr {$fed + abs([lindex $fields end])}]
    }
  }
  close $stream
  set expected [expr {$total / $supply}]
  puts [format "%s load current %.2f mA through the M9 pins, %.2f mA from the power read" \
    $net [expr {$fed * 1e3}] [expr {$expected * 1e3}]]
  if {abs($fed - $expected) > 0.01 * $expected} {
    cannot_run "the grid analysis of $net draws a current other than the power read"
  }

  set pct [expr {100.0 * $worst / $supply}]
  puts [format "%s worst static drop %.2f mV, %.2f%% of %.2f V, at most %.1f%%" $net [expr {$worst * 1e3}] $pct $supply $limit_pct]
  if {$pct > $limit_pct} {
    set failed 1
  }
}
puts [expr {$failed ? "FAIL ir drop" : "PASS ir drop"}]
exit $failed
