# layout only: the func constraints with scan_en left free
# The case analysis on scan_en is taken off so that the layout flow times the scan shift paths for hold and
# buffers the scan_en net. Sign-off keeps func.sdc and shift.sdc, each with scan_en held.
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports scan_en]
