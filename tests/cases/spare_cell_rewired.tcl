# ------------------------------------------------------------------
# spare_cell_rewired.tcl    Layout with a spare cell wired but not listed
# ------------------------------------------------------------------

# An input of a gate that no change lists is moved from its tie to a
# signal net of the same group's neighbourhood
set block [ord::get_db_block]
set inst [$block findInst spare_g12_o21ai_0]
set signal [[[$block findInst spare_g12_flop_0] findITerm Q] getNet]
$inst setDoNotTouch 0
set iterm [$inst findITerm A1]
$iterm disconnect
$iterm connect $signal
