# ------------------------------------------------------------------
# kws_chip_eco2.limits.toml    Neman-KWS metal-only ECO limits
# ------------------------------------------------------------------

# The metal-only change is held to the chip's own limits, unchanged
include = "signoff/kws_chip.limits.toml"
