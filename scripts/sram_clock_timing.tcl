# memory clock pins of a routed netlist at one corner: latency, slew, the clock skew of the worst paths into and
# out of each memory, and the slack of the enable into each memory's clock gate
if {![info exists ::sram_clock_timing_inner]} {
  set ::sram_clock_timing_inner 1
  if {[catch {source [info script]} message]} {
    puts "FAIL sram clock timing cannot run: $message"
    exit 1
  }
  exit 0
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set netlist [need NETLIST]
set spef [need SPEF]
set sdc [need SDC]
set platform_dir [need PLATFORM_DIR]
set corner [need CORNER]
set out_file [need OUT]
set top [need TOP]
foreach file [list $netlist $spef $sdc] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# one corner a session
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
    if {[llength $files] < 1} {
      error "no $corner library for $group $vt"
    }
    read_liberty [lindex [lsort $files] 0]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $netlist
link_design $top
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

proc ps {value} {
  return [format %.1f $value]
}

# slack, capture clock latency and start register of the worst path, read at once: a later search frees the path
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  set start [get_cells -of_objects [get_property $path startpoint]]
  return [list [get_property $path slack] [expr {[$path target_clk_delay] * 1e12}] [get_full_name $start]]
}

# clock latency of a register or memory, as the capture clock of the worst path into its data pins
proc register_latency {name delay} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]
        && [get_property $pin lib_pin_name] ni {SE SI}} {
      lappend pins $pin
    }
  }
  set figures [worst -path_delay $delay -to $pins]
  if {$figures eq ""} {
    error "no timed data pin on $name"
  }
  return [lindex $figures 1]
}

set out [open $out_file w]
puts $out [join {corner memory clock_pin latency_ps slew_ps in_setup_slack in_setup_skew in_hold_slack in_hold_skew
                 out_setup_slack out_setup_skew out_hold_slack out_hold_skew gate gate_setup_slack gate_hold_slack} \t]
# registers that launch into the memories and capture from them; a memory's paths to itself are left out
set flops [concat [get_cells -filter "ref_name =~ SDF*" *] [get_cells -filter "ref_name =~ DFF*" *]]
if {[llength $flops] == 0} {
  error "no register in $netlist"
}
set memories [lsort [lmap cell [get_cells -filter {ref_name =~ fake*} *] {get_full_name $cell}]]
if {[llength $memories] == 0} {
  error "no memory in $netlist"
}
foreach name $memories {
  set cell [get_cells $name]
  set clock_pins {}
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    set port [get_property $pin lib_pin_name]
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    } elseif {[get_property $pin direction] eq "input" && ![string match wmask* $port]} {
      lappend inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  if {[llength $clock_pins] == 0} {
    error "$name has no clock pin"
  }
  foreach clock_pin $clock_pins {
    set related [get_property $clock_pin lib_pin_name]
    # inputs timed against this clock pin, and outputs launched by it
    set pin_inputs {}
    foreach pin $inputs {
      set port [get_property $pin lib_pin_name]
      if {$related eq "clk" || ($related eq "wclk" && [regexp {^w} $port]) || ($related eq "rclk" && [regexp {^r} $port])} {
        lappend pin_inputs $pin
      }
    }
    set pin_outputs [expr {$related eq "wclk" ? {} : $outputs}]
    set into_setup [worst -path_delay max -from $flops -to $pin_inputs]
    set into_hold [worst -path_delay min -from $flops -to $pin_inputs]
    set from_setup {}
    set from_hold {}
    if {[llength $pin_outputs]} {
      set from_setup [worst -path_delay max -from $pin_outputs -to $flops]
      set from_hold [worst -path_delay min -from $pin_outputs -to $flops]
    }
    if {$into_setup eq ""} {
      error "no path into $name/$related"
    }
    # skew: the memory's clock against its launching register's, and the capturing register's against the
    # memory's, late latencies for setup and early ones for hold
    set latency [lindex $into_setup 1]
    set fields [list $corner $name $related [ps $latency] [ps [get_property $clock_pin slew_max]]]
    foreach figures [list $into_setup $into_hold] delay {max min} {
      lappend fields [ps [lindex $figures 0]] [ps [expr {[lindex $figures 1] - [register_latency [lindex $figures 2] $delay]}]]
    }
    foreach figures [list $from_setup $from_hold] delay {max min} {
      if {$figures eq ""} {
        lappend fields - -
      } else {
        set own [lindex [worst -path_delay $delay -to $pin_inputs] 1]
        lappend fields [ps [lindex $figures 0]] [ps [expr {[lindex $figures 1] - $own}]]
      }
    }
    # the gate that drives the clock pin, and its enable
    set gate -
    set gate_setup -
    set gate_hold -
    foreach driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter {direction == output}] {
      set inst [get_cells -of_objects $driver]
      if {[string match ICG* [get_property $inst ref_name]]} {
        set gate [get_full_name $inst]
        set enable [get_pins $gate/ENA]
        set gate_setup [ps [lindex [worst -path_delay max -to $enable] 0]]
        set gate_hold [ps [lindex [worst -path_delay min -to $enable] 0]]
      }
    }
    lappend fields $gate $gate_setup $gate_hold
    puts $out [join $fields \t]
  }
}
close $out
puts "sram clock timing: [llength $memories] memories at $corner written to $out_file"
