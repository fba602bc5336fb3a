# ------------------------------------------------------------------
# settings_rect.tcl    Settings of the rectangular die
# ------------------------------------------------------------------

# Read over settings.tcl for kws_chip_rect. Everything not set here is
# the L-shaped die's: pads and their order, margins, grid, spare set,
# clock tree, repair and routing.

# ==================================================================
# Floorplan
# ==================================================================

# No notch. The core keeps the L's width, which holds the weight row
# with its two pad channels, and its height gives 53% at placement.
set notch_fraction       0.0
set core_width           2571.36
set core_height          1969.38

# ==================================================================
# Macros
# ==================================================================

# Channel between the history and L0 weight memories, as on the L:
# two halos and a pocket of rows that takes its own strap pair
set south_pair_channel   145.92

# The south pair from west to east
set south_pair           {u_hist u_wgt0}

# The L0 weight bus rises through the east gap into the band under the
# weight row, which on the L's 80 um band overflowed global routing by
# 80 tracks there. 100 um left one track over (run record Floorplan of
# the rectangular die).
set weight_band          100.0

# ==================================================================
# Spare cells
# ==================================================================

# The wider band lowers the accumulator rows by 19 um, and with them the
# groups in the datapath channel, so the top of the weight row's east
# channel lies 762 um from the nearest group, against 743 um on the L.
# The channel carries the north pads' wires and holds few cells.
set spare_reach_limit    765.0

# The rectangle keeps the register tree of release 3.0, so that its
# layout repeats that of signoff-11
set clock_leaf_slew_ratio ""
set wake_fill_margin     0.0
