# ------------------------------------------------------------------
# kws_chip_rect.limits.toml    Neman-KWS rectangular die limits
# ------------------------------------------------------------------

# The rectangular die is held to the chip's limits, unchanged
include = "signoff/kws_chip.limits.toml"

# ---- Outline ------------------------------------------------------
# 53% utilization over a rectangular core of the L-shaped die's placed
# area: 2.69 mm2 of macros and cells over 5.08 mm2 of core, with the
# same 370 um pad-ring margin all round. Any core width from a square
# up to about 2,630 um fits, which covers the L's 2,570 um box.

[[goal]]
figure = "die_area_um2"
max    = 9.0e6
