# NETLIST=... TOP=... PLATFORM_DIR=... OUT=... [CORNERS="TT SS"] sta -no_init -no_splash -exit scripts/leakage.tcl
# Standard-cell leakage by threshold voltage and group at each corner, the SRAMs apart, and the Vt shares.
# Every corner runs in an sta of its own, because one sta links every cell to the first library that holds it.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set netlist [setting NETLIST build/eco/final.v]
set top [setting TOP csie]
set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set out_dir [setting OUT build/checks/power/leakage]
set corners [setting CORNERS "TT SS"]
set corner [setting CORNER ""]
file mkdir $out_dir
if {![file readable $netlist]} {
  puts "FAIL leakage: cannot read $netlist"
  exit 1
}

# driver: one child sta for each corner, then the tables side by side
if {$corner eq ""} {
  set sta_exe [info nameofexecutable]
  foreach name $corners {
    set ::env(CORNER) $name
    if {[catch {exec $sta_exe -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr} message]} {
      puts "FAIL leakage: the $name corner ended with an error: $message"
      exit 1
    }
  }
  unset ::env(CORNER)

  set rows {}
  foreach name $corners {
    set path $out_dir/leakage_$name.tsv
    if {![file exists $path]} {
      puts "FAIL leakage: no table $path"
      exit 1
    }
    set stream [open $path]
    gets $stream
    while {[gets $stream line] >= 0} {
      lassign [split $line \t] group vt cells milliwatts
      dict set rows [list $group $vt] cells $cells
      dict set rows [list $group $vt] $name $milliwatts
    }
    close $stream
  }
  set stream [open $out_dir/leakage.tsv w]
  set header "group\tvt\tcells"
  foreach name $corners {
    append header "\t${name}_mw"
  }
  puts $stream $header
  puts $header
  dict for {key values} $rows {
    set line "[join $key \t]\t[dict get $values cells]"
    foreach name $corners {
      if {[dict exists $values $name]} {
        append line "\t[dict get $values $name]"
      } else {
        append line "\t-"
      }
    }
    puts $stream $line
    puts $line
  }
  close $stream
  puts "Vt shares, standard cells without tie cells (the netlist holds no fill, tap or decap cells):"
  puts [string trimright [exec cat $out_dir/vt_share.tsv]]
  exit 0
}

# libraries of the corner, standard cells first so that the command units are theirs (ps)
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $found] != 1} {
      puts "FAIL leakage: [llength $found] libraries of $group $vt at $corner"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
  set found [glob -nocomplain $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  if {[llength $found] != 1} {
    puts "FAIL leakage: [llength $found] libraries of SEQ $vt at $corner"
    exit 1
  }
  read_liberty [lindex $found 0]
}

# the macros have one typical view, read at every corner
foreach macro {fakeregfile_64x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

read_verilog $netlist
link_design $top

# classification
set scene [sta::cmd_scene]
set totals {}
set counts {}
set vt_cells {L 0 R 0 SL 0}
set macro_count 0
foreach instance [get_cells *] {
  set name [get_full_name $instance]
  set cell [get_property $instance ref_name]
  set leakage [lindex [sta::instance_power $instance $scene] 2]
  if {[string match fake* $cell]} {
    set key [list srams macro]
    incr macro_count
  } else {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $cell -> vt]} {
      puts "FAIL leakage: no threshold voltage in the cell name $cell of $name"
      exit 1
    }
    if {[regexp {^(clkbuf|clkload|cts|memory_clock_buffer|axi_clk_balance)} $name]} {
      set group clock_tree
    } elseif {[string match ICG* $cell]} {
      set group clock_gates
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $cell]} {
      set group registers
    } else {
      set group other
    }
    set key [list $group $vt]
    if {![regexp {^(TIEHI|TIELO|FILLER|TAPCELL|DECAP)} $cell]} {
      dict incr vt_cells $vt
    }
  }
  dict incr counts $key
  if {![dict exists $totals $key]} {
    dict set totals $key 0.0
  }
  dict set totals $key [expr {[dict get $totals $key] + $leakage}]
}
if {$macro_count == 0} {
  puts "FAIL leakage: no SRAM macros in $netlist"
  exit 1
}

# tables
set stream [open $out_dir/leakage_$corner.tsv w]
puts $stream "group\tvt\tcells\tleakage_mw"
set all_cells 0.0
foreach vt {R L SL} {
  set vt_total 0.0
  set vt_count 0
  foreach group {clock_tree clock_gates registers other} {
    set key [list $group $vt]
    if {[dict exists $totals $key]} {
      puts $stream [format "%s\t%s\t%d\t%.6f" $group $vt [dict get $counts $key] [expr {[dict get $totals $key] * 1e3}]]
      set vt_total [expr {$vt_total + [dict get $totals $key]}]
      incr vt_count [dict get $counts $key]
    }
  }
  puts $stream [format "standard_cells\t%s\t%d\t%.6f" $vt $vt_count [expr {$vt_total * 1e3}]]
  set all_cells [expr {$all_cells + $vt_total}]
}
foreach group {clock_tree clock_gates registers other} {
  set group_total 0.0
  set group_count 0
  foreach vt {R L SL} {
    set key [list $group $vt]
    if {[dict exists $totals $key]} {
      set group_total [expr {$group_total + [dict get $totals $key]}]
      incr group_count [dict get $counts $key]
    }
  }
  puts $stream [format "%s\tall\t%d\t%.6f" $group $group_count [expr {$group_total * 1e3}]]
}
puts $stream [format "standard_cells\tall\t-\t%.6f" [expr {$all_cells * 1e3}]]
set key [list srams macro]
puts $stream [format "srams\tmacro\t%d\t%.6f" [dict get $counts $key] [expr {[dict get $totals $key] * 1e3}]]
puts $stream [format "total\tall\t-\t%.6f" [expr {($all_cells + [dict get $totals $key]) * 1e3}]]
close $stream
puts "leakage at $corner written to $out_dir/leakage_$corner.tsv"

set counted [expr {[dict get $vt_cells L] + [dict get $vt_cells R] + [dict get $vt_cells SL]}]
set stream [open $out_dir/vt_share.tsv w]
puts $stream "vt\tcells\tshare_pct"
foreach vt {SL L R} {
  puts $stream [format "%s\t%d\t%.2f" $vt [dict get $vt_cells $vt] [expr {100.0 * [dict get $vt_cells $vt] / $counted}]]
}
puts $stream [format "all\t%d\t100.00" $counted]
close $stream
