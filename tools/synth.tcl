set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

# libraries, slow corner, lvt first
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
}

# cells the kit bars, and cells that later steps insert
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# every flop is an lvt DFFHQNx1, which the layout flow swaps for its scan twin SDFHx1
set_dont_use {DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DHL* DLL* DFFASRHQNx1* DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_SL}

set_thread_count $::env(SYNTH_THREADS)

# design
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_RTL)

# optimised flat, then grouped by module so that every cell name carries its unit
set_keep_hierarchy -all -across

# registers keep their names and polarity, so the rtl and equivalence checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates and synchronizer flops stay as written
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == DFFHQNx1_ASAP7_75t_R"]

# Port budgets count from the mean clock arrival at the registers, so the estimate takes no tree depth at the ports.
# A late derate 5% over the constraints' leaves room for what placement loses, and the price of leakage keeps slvt
# to the critical paths.
set_layout_estimate -figures [list latency 0 derate 0.05 leak_price $::env(SYNTH_LEAK_PRICE)]

synthesize -effort high -stages $out/equiv/in/stages

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/timing.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/electrical.txt

write_netlist -flat -paths $out/$::env(SYNTH_TOP).v
write_reference -findings $out/equiv/findings.txt $out/equiv/in/ref.v
