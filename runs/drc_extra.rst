.. ------------------------------------------------------------------
.. drc_extra.rst    The kit's extra DRC rules on the final GDS
.. ------------------------------------------------------------------

==========================================
Extra DRC rules
==========================================

1 Run
=====

The sign-off configuration leaves the kit's extra DRC rules out, as a
release of over 10,000 cells does (``[decks] extra_rules = false``).
``make drc-extra`` runs the sign-off command's ``drc`` check alone with a
copy of the configuration in which that line is turned on, on the final
GDS. The check then runs the main deck, the density rules and the extra
rules, 292 rules in the extra runsets, in tiles over the die. It was run
twice, each time as a run of its own:

- on the release 1.0 GDS (commit ``21a93b5``, the layout of
  ``signoff-4``), before any change, to find what the rules mark;
- on the release 1.1 GDS, the layout of the clean run of section 3.

2 Release 1.0
=============

The run took 3,887 s on four threads. The main deck and the density
rules found nothing, and the extra rules marked two rules, 15 places in
all. The 762 markers where a bond pad meets its I/O cell are inside the
kit's black boxes and are not counted, as in every run.

.. table:: Markers of the extra rules, release 1.0

   ===========  =======  ==========================================  ===========================================
   Rule         Markers  Text of the rule                            Places
   ===========  =======  ==========================================  ===========================================
   Slt.c.TM1    6        Max. TopMetal1 width without requiring a    The TopMetal1 connections of the six
                         slit = 30.00                                ``VSS`` pads, 60 um wide
   Slt.c.TM2    9        Max. TopMetal2 width without requiring a    The TopMetal2 connections of the six
                         slit = 30.00                                ``VDD`` pads and of the three ``VSS``
                                                                     pads at the west and east, 60 um wide
   ===========  =======  ==========================================  ===========================================

Each marker is a box of 60 um across, from the pad's inner edge to the
core ring, for example ``(2230, 300; 2290, 365.44)`` on TopMetal1 at the
south and ``(322, 405; 365.08, 465)`` on TopMetal2 at the west. The ring
itself is 12 um wide and the straps 5 and 6 um, so nothing else comes
near the limit.

The fix draws each connection as two strips of 27 um with a gap of
6 um (``flow/pdn.tcl``, settings ``pad_stub_strip`` and
``pad_stub_gap``). The strips stay under the 30 um of Slt.c, and the gap
keeps the 5 um that TM2.bR asks between TopMetal2 lines wider than 5 um
that run side by side for more than 50 um. The connection loses 10% of
its width, and the static drop of the clean run stays within its limit
(section 3).

3 Release 1.1
=============

The first clean run of release 1.1 (``signoff-5``, commit ``fff58df``)
already drew the pad connections as strips. ``make drc-extra`` on its
GDS passed in 3,516 s on four threads: the main deck, the density rules
and all 292 extra rules found nothing, and only the 762 uncounted
markers inside the pads' black boxes remained::

   PASS  drc          3 of 3 items passed, 3516 s

The layout of the release (``signoff-6``, commit ``da8480e``) differs
from it in the cells and wires of the hold repair near the wake
registers, so the run was made again on the release GDS (SHA-256
``e948d7ce1271...``):

::

   PASS  drc          3 of 3 items passed, 3626 s

The run took 3,626 s on four threads. The main deck, the density rules
and the extra rules found nothing, so the extra rules are clean on the
release GDS. Only the 762 uncounted markers where a bond pad meets its
I/O cell remain, inside the pads' black boxes.

4 Not checked
=============

The extra rules do not look inside the kit's black boxes (SRAM macros,
pads, bond pads, pad fillers and corners), as the main deck does not.
