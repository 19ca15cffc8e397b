# place and route runs in laypnr, which takes OpenROAD's Tcl
PNR_RUN = $(LAYPNR) -exit
PNR_HOOKS_FILE := tools/laypnr_hooks.tcl
PNR_TOOL_ENV = PNR_HOOKS=$(PNR_HOOKS_FILE)
PNR_SETTINGS = "$(shell $(LAYPNR) -version 2>&1 | head -n 1)"
