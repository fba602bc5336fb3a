# ------------------------------------------------------------------
# flow.sdc    Functional timing for synthesis and layout
# ------------------------------------------------------------------

# Functional clocks with test_mode and scan_en left free, so that the
# scan shift paths get hold repair along with the functional ones.

set ::timing_mode flow

source constraints/clocks.tcl
source constraints/ports.tcl
source constraints/crossings.tcl
