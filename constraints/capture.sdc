# ------------------------------------------------------------------
# capture.sdc    Scan capture
# ------------------------------------------------------------------

set ::timing_mode capture

source constraints/clocks.tcl

# ---- Straps ---------------------------------------------------------
# Capture holds test mode high. The scan enable switches, and is timed
# as an input.
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.tcl
source constraints/crossings.tcl
