# ------------------------------------------------------------------
# func.sdc    Functional mode
# ------------------------------------------------------------------

set ::timing_mode func

source constraints/clocks.tcl

# ---- Straps ---------------------------------------------------------
# Functional use holds both test straps low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.tcl
source constraints/crossings.tcl
