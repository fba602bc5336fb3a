.. ------------------------------------------------------------------
.. signoff_first.rst    First whole sign-off run of kws_chip
.. ------------------------------------------------------------------

==========================================
First whole sign-off run
==========================================

1 Run
=====

The sign-off command ran every check on a copy of the build made at
commit ``0f81128`` (routed layout, GDS with seal ring and fill)::

   signoff run signoff/kws_chip.toml -D synth_dir=build/snap1/synth \
       -D flow_dir=build/snap1/flow -j 6

It took 31 minutes. Of 30 checks, 26 passed and four failed; frozen,
rebuilt, levels and faults had nothing to judge::

   SIGNOFF FAIL kws_chip (not signed off): 26 passed; failed: crossings,
   drc, electrical, record
   figures: bench_column_cycles=6 bench_bist_cycles=10285 synth_cells=36516
   cell_area_um2=8.0826e+05 power_mw=31.368 period_ns=10
   setup_slack_ns=0.2687 hold_slack_ns=0.118

Timing passed in all four modes at the three corners, with extracted
parasitics, 5% derates and the specification's uncertainty. Equivalence,
the RTL check, gate-level simulation of every bench run from random
starts (the memory test among them), LVS, antennas, the grid, power and
IR drop passed.

2 Failures and what followed
============================

The failures and their causes are listed below.

.. table:: Failed checks

   ==============  ============================================  ============================================
   Check           Report                                        Cause and fix
   ==============  ============================================  ============================================
   crossings       39 crossings with no entry, from              The configuration still named the chip-select
                   ``u_spi.rx_first``; three entries matched     and armed synchronizers that the framing flag
                   nothing                                       replaced. Entries fixed; a rerun of the check
                                                                 passed 18 of 18.
   drc             ``M2Fil.h`` to ``M5Fil.h``: 12 windows of     Routing in the logic centre leaves no room
                   800 um under 25% metal                        for the 1 um fill grid; a finer fill follows.
   electrical      ``u_pad_spi_miso/pad`` at 10.24 pF, tables    The specification's 10 pF board load plus the
                   end at 10 pF                                  pad's own pin; every tri-state pad of the kit
                                                                 ends at 10 pF. Listed as pending.
   record          no row for ``kws_chip`` in the record         The first run; a recording run follows.
   ==============  ============================================  ============================================

The kit's own DRC deck, run apart from sign-off on the same GDS, also
reported about 188,000 markers of the TopVia rules where the grid's via
arrays overlap the pad cells' own. Sign-off treats the pad cells as
black boxes and did not count them; the grid script now leaves vias out
of the pad cells (run record First DRC of the chip GDS).

3 Not run
=========

The kit's extra DRC rules were left out, as a release of this size
does. The stricter antenna deck of the closing notes was not run.
