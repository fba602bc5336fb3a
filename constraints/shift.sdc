# ------------------------------------------------------------------
# shift.sdc    Scan shift
# ------------------------------------------------------------------

set ::timing_mode shift

source constraints/clocks.tcl

# ---- Straps ---------------------------------------------------------
# Shift holds test mode and the scan enable high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/ports.tcl
source constraints/crossings.tcl
