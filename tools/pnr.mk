# place and route runs in laypnr, which takes OpenROAD's Tcl
PNR_RUN = $(LAYPNR) -exit
PNR_TOOL_ENV = PNR_HOOKS=tools/laypnr_hooks.tcl
PNR_SETTINGS = "$(shell $(LAYPNR) -version 2>&1 | head -n 1)"
