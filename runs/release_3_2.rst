.. ------------------------------------------------------------------
.. release_3_2.rst    Release 3.2, clear order mended on both dies
.. ------------------------------------------------------------------

==========================================
Release 3.2
==========================================

Release 3.2 mends the order of a clear request against a frame start in
the sequencer, on both dies, and lays both dies out again from commit
``3879e50`` on. The L-shaped die is laid out at 9.09 ns and signed off at
10 and 9.09 ns as in release 3.1, the rectangle at 10 ns. The codes
become ``REVISION`` ``0x06`` and IDCODE version 6, so software and the
tester can tell the mended function apart (interface, section 6.1).

1 The fault
===========

A write of 1 to ``CONTROL.CLEAR`` reaches the sequencer as a one-cycle
pulse after the edge of the write, and the sequencer turned the pulse
into its ``clear_pending`` flag on the next edge. Its frame start tested
only the flag, so an idle sequencer with a frame ready started that
frame in the cycle of the pulse. The frame then ran on the history of
before the clear, and the clear that followed it zeroed its ring, so
the accumulators no longer matched the stored history until the next
clear. Three windows let a frame pass a registered request: a write of
``CONTROL`` = 0x03 with frames held at ``RUN`` = 0, a request in the
idle cycle between two frames, and a request on the edge that ends a
clear with a frame waiting behind it. A request one edge earlier kept
the frame behind it in every case.

The mend holds off the frame start in the cycle of the pulse
(``rtl/sequencer.sv``), and the clear begins on the next edge as
before. The memory-test start needed nothing, since the sequencer's
``bist_active`` already includes the start pulse. The reference model
serves held frames after a clear written with ``RUN``, so it had the
right order already. Its self-check now compares that write with a
clear followed by ``RUN``, and fails on a variant that serves a frame
first.

2 The test
==========

The bench test ``clears`` was written from the interface. It checks the
held frames of all four streams after ``CONTROL`` = 0x03, and moves the
request one ``clk`` cycle a step across the start of a waiting frame,
after a frame (edges D-1 to D+7 of the first frame's decision) and after
a clear (S-4 to S+4 of the waiting frame's start). History slot 0 of
layer 0, the frame counts and the wake pins' timing tell the two orders
apart, and the step at which the order changes must be the one that the
interface gives (sections 7.1 and 7.2).

.. table:: Test clears at 10 ns, before and after the mend

   ====================  =============  ===============  ===============  ===============
   RTL                   Held frames    Idle cycle       End of a clear   Result
   ====================  =============  ===============  ===============  ===============
   Before (``c713c4d``)  5 checks fail  2 checks fail    2 checks fail    67,177 checks,
                                                                          9 failed
   Mended                0 fail         0 fail           0 fail           67,642 checks,
                                                                          0 failed
   ====================  =============  ===============  ===============  ===============

Lines from the run on the RTL before the mend::

   held frames after CONTROL 0x03: stream 0 L0 slot 0 holds zeros, not the features of round 0
   idle-cycle step 3: CONTROL 0x03 registered on edge D+2, before the second frame, and the frame ran ahead of the clear
   clear-end step 3: second clear registered on edge S-1, before the frame, and the frame ran ahead of it

On the mended RTL the order changes between steps 3 and 4 of both
sweeps (D+2 and D+3, S-1 and S). The test simulates 2.1 ms and passes at
9.09 ns too, and every earlier test passes on both RTLs, so none of
them had seen the fault.

3 Layouts
=========

Both dies were laid out again in the working build from the mended RTL
and timed with the sign-off command (``--only slack,electrical``) before
the release run. Synthesis gave 37,257 cells for the L-shaped die at
9.09 ns and 37,134 for the rectangle at 10 ns (36,920 and 36,949 in
release 3.1 and 3.0). The flow settings are those of release 3.1.

.. table:: Working layouts against the releases before, sign-off slack at the slow corner

   ========================  ===========  ===========  ===========  ===========
   Figure                    L-shaped     L-shaped     Rectangle    Rectangle
                             3.1          3.2          3.0          3.2
   ========================  ===========  ===========  ===========  ===========
   Setup at 10 ns            +0.227 ns    +0.369 ns    +0.400 ns    +0.244 ns
   Wake outputs at 9.09 ns   -0.683 ns    -0.541 ns    --           --
   Other paths at 9.09 ns    +0.307 ns    +0.291 ns    --           --
   Hold                      +0.115 ns    +0.117 ns    +0.117 ns    +0.125 ns
   Hold cells                2.07%        1.93%        1.37%        1.24%
   Clock insertion, mean     2.659 ns     2.610 ns     2.782 ns     2.824 ns
   ========================  ===========  ===========  ===========  ===========

The rectangle's setup slack falls from +0.400 to +0.244 ns against
release 3.0 and stays positive, with the fill too (+0.194 ns). The wake
outputs of the L-shaped die at 9.09 ns still miss, for the reason of
specification section 14.2.

4 Release runs
==============

``signoff-14`` (``make signoff`` of ``0e7a30f`` from a clean clone, both
dies side by side at ``THREADS=6``) built the rectangle of release 3.2:
33 of 33 own steps passed and the sign-off command gave OPEN with 29
checks passed and ``electrical`` open, as before. The L-shaped die
passed 39 of 39 own steps, ``power-grade-test`` among them, but its
``kws_chip`` sign-off run failed on ``parasitics``::

   fail slow_1p08V_125C: 1 of 49637 loaded nets have no or partial parasitics (unrouted or open?): net7416

The net is a repair buffer's output with seven loads, and LVS, DRC and
routing passed on it. Its extracted resistor network had two parts: the
Metal2 wire from the via at (988.32, 1901.34) down to the junction at
(988.32, 1899.24) was missing, so the driver was not joined to its
loads. The flow's own extraction of the same layout gave the same two
parts, so the flow can see it. The run was stopped during the
``kws_chip_110`` run, whose layout was the same.

The ECO stage now runs ``flow/split_nets.py`` on its extracted layout
and routes every split net again with ``flow/reroute.tcl`` (the net
loses its wires, and the global and detailed routers route it again
around the standing wires), then extracts again and fails if a net is
still split. On this layout the reroute moved ``net7416`` one track and
changed nothing else in the DEF. Sign-off's ``parasitics`` check then
passed on the working build, with the slack unchanged (+0.369 ns setup,
+0.117 ns hold at 10 ns). ``split-nets-test`` shows the check finding
the split net of a written case and leaving its joined net alone.

``signoff-15`` (``make signoff-kws_chip`` of ``3cf9419`` from a clean
clone, the L-shaped die alone at ``THREADS=8``, 148 minutes) rebuilt the
die with the reroute. Its final DEF equals that of the working build
(``9377f404``). The rectangle was not built again, since the flow of
``3cf9419`` gives the same final DEF for it (``9ee89f73``, working build,
no net split).

.. table:: Release runs of release 3.2

   =================  ================  ==========  ========================================
   Configuration      Run               Own steps   Sign-off
   =================  ================  ==========  ========================================
   ``kws_chip``       ``signoff-15``    40 of 40    OPEN, 29 passed, ``electrical`` open
   ``kws_chip_110``   ``signoff-15``    (the same)  OPEN, 28 passed, ``slack`` (wake outputs,
                                                    -0.541 ns) and ``electrical`` open
   ``kws_chip_rect``  ``signoff-14``    33 of 33    OPEN, 29 passed, ``electrical`` open
   =================  ================  ==========  ========================================

The sign-off command printed the pending row of the wake outputs with
the figure of ``signoff-13`` (-0.683 ns), and the row was set to the
figure of ``signoff-15`` afterwards. The power rule of specification
14.5 passed (idle 2.713 mW at 100 MHz and 2.984 mW at 110 MHz, 1.9%
above release 3.0 by the idle clock tree), and its negative run
``power-grade-test`` passed as well, in both runs, so every own step of
the L-shaped die passed in one clean run, which ``signoff-13`` had
missed by that test. ``release-11`` (the rectangle of ``signoff-14``) failed on
``electrical`` alone with 30 checks passed, and so did ``release-12``
(``kws_chip`` of ``signoff-15``). ``release-13`` (``kws_chip_110``) was
stopped unfinished.

5 Not run or open
=================

- The extra DRC rules ran on the L-shaped GDS before the reroute
  (``drc-extra-9``, 0 violations) and on the rectangle's
  (``drc-extra-10``, 0), and on the final L-shaped GDS with ``net7416``
  routed again (``drc-extra-11``, 0 violations, 10,327 s), each of the
  working build, whose final DEF equals that of the release run.
- No clean run built the rectangle from ``3cf9419``.
- The cause inside the extractor of the split net was not found.
- The change was not put to a fresh design review, since it changes no
  part of the architecture.
