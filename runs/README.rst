Layout runs
===========

Each run that decided something about the floorplan or the placement has a record here. The table
``runs.csv`` holds the main figures of every run, and ``csie_placed.png`` is the placed layout of run 05,
drawn from its DEF. Cell area is that of the standard cells without taps.

=======================  ======================================================================
record                   subject
=======================  ======================================================================
01_first_netlist         first netlist through placement, lane adders on the far side of SRAMs
02_accumulator_fences    accumulate logic fenced at the pin edge of each lane SRAM
03_make_flow             runs 03 and 04 from make, die size, stage timing, congestion, checks
05_twelve_lanes          LANES set to 12 from the first synthesis, six lane strips a half
=======================  ======================================================================

Timing in these records is at the slow corner in func mode, with ideal clocks and wires estimated from the
placement. Utilization counts standard cells and macros, without taps, over the core. Routing overflow is that
of a trial global route, and DRC was not run at this stage.
