.. ------------------------------------------------------------------
.. signoff_second.rst    Second whole sign-off run, recorded
.. ------------------------------------------------------------------

==========================================
Second whole sign-off run
==========================================

1 Run
=====

After the crossings entries were mended, the grid vias left out of the
pad cells and the fill made finer, the sign-off command ran every check
again on a copy of the build at commit ``7a4d70f``, and wrote its
figures to ``runs/signoff.csv``::

   signoff run signoff/kws_chip.toml -D synth_dir=build/snap2/synth \
       -D flow_dir=build/snap2/flow -j 8 --record

It took 24 minutes::

   SIGNOFF FAIL kws_chip (not signed off): 27 passed; failed: ir;
   open: electrical; not applicable: frozen, rebuilt, levels, faults, record

DRC now passes with the kit's main and density rules; crossings, LVS,
timing in every mode and corner, gate-level simulation, equivalence and
mutants pass as before.

2 IR drop
=========

The ``ir`` check stopped on its input::

   error drop/VSS: power.sources: ['TopMetal2', 318.5, 435.0] lies on no wire of VSS

The new grid steps the west and east VSS pads down to TopMetal1 outside
the pad, so their feed points now lie on TopMetal1. With the three points
moved to that layer, ``--only power,ir --record`` on the same copy
passed::

   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=31.368 ir_drop_pct=0.3305 ir_drop_mv=3.966

The drop is that of the memory-test run of the bench, averaged over the
whole run (5.06 ms), against the specification's limit of 1.6%.

3 Whole run after the mend
==========================

The whole run was repeated on the same copy with the mended feed points
(20 minutes, 12 threads)::

   SIGNOFF OPEN kws_chip (not signed off): 29 passed; open: electrical;
   not applicable: frozen, rebuilt, levels, faults

The ``record`` check found every figure within 2% of the recorded run.

4 Open
======

``electrical`` stays open for the MISO pad load (pending list). The
project's own IR figure for the three workloads (0.554% at 1.25 times
the memory test) was measured on the layout before the grid change and
was not repeated on the final one.
