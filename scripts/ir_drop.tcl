# static IR drop of the routed layout at the workload's power, with the specification's SRAM powers

set platform $::env(PLATFORM_DIR)
set def_file $::env(DEF_FILE)
set power_file $::env(POWER_FILE)
set out_dir $::env(OUT_DIR)
set limit_pct 2.5
set supply 0.7
set scale [expr {[info exists ::env(SELFTEST_BAD)] ? 20.0 : 1.0}]
file mkdir $out_dir

foreach file [list $def_file $power_file] {
  if {![file exists $file]} {
    puts "FAIL ir drop cannot run: cannot read $file"
    exit 1
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*] {
    read_liberty $lib
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $def_file

# the platform leaves M8 and M9 without resistance, so take the extraction rules' values
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# per-instance power of the workload run, the SRAMs at the specification's figures
set macro_mw [dict create fakeregfile_64x64 1.5 fakeregfile_128x64 1.5 fakeram_256x128 4.0]
set block [ord::get_db_block]
set total 0.0
set count 0
set stream [open $power_file]
gets $stream header
if {[lindex [split $header "\t"] 5] ne "total_w"} {
  puts "FAIL ir drop cannot run: $power_file has no total_w column"
  exit 1
}
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage watts
  if {[dict exists $macro_mw $cell]} {
    set watts [expr {[dict get $macro_mw $cell] * 1e-3}]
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
    puts "FAIL ir drop cannot run: instance $name of the power file is not in the layout"
    exit 1
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
  incr count
}
close $stream
if {$count == 0} {
  puts "FAIL ir drop cannot run: no instance power read"
  exit 1
}
puts [format "power %.2f mW over %d instances" [expr {$total * 1e3}] $count]

# fed over the block's M9 supply pins
set failed 0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $out_dir/$net.voltage.csv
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
  set pct [expr {100.0 * $worst / $supply}]
  puts [format "%s worst static drop %.2f mV, %.2f%% of %.2f V, at most %.1f%%" $net [expr {$worst * 1e3}] $pct $supply $limit_pct]
  if {$pct > $limit_pct} {
    set failed 1
  }
}
puts [expr {$failed ? "FAIL ir drop" : "PASS ir drop"}]
exit $failed
