# ------------------------------------------------------------------
# bist.sdc    Memory test at the functional clock
# ------------------------------------------------------------------

set ::timing_mode bist

source constraints/clocks.tcl

# ---- Straps ---------------------------------------------------------
# The memory test runs in functional use, with both test straps low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---- Memory test ports ----------------------------------------------
# The memory test holds every macro's BIST enables high while it runs,
# and the macros then take their BIST ports.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ *_BIST_EN"]

source constraints/ports.tcl
source constraints/crossings.tcl
