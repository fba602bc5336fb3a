# ------------------------------------------------------------------
# kws_chip_eco1.limits.toml    Neman-KWS first ECO sign-off limits
# ------------------------------------------------------------------

# The ECO is held to the chip's own limits, unchanged
include = "signoff/kws_chip.limits.toml"
