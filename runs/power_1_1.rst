.. ------------------------------------------------------------------
.. power_1_1.rst    Power of release 1.1 against release 1.0
.. ------------------------------------------------------------------

==========================================
Power of release 1.1
==========================================

1 Runs
======

Both releases were measured by the same two scripts on their routed
netlists, SPEF and DEF at the typical corner (1.2 V, 25 C):

- ``make power-use`` gives idle power, the energy of one frame of every
  stream in the events and dense scenarios, and the average at 100
  frames a second on each stream (run record Power at the use rate,
  release 1.0, gives the method).
- ``make power`` gives the power of dense traffic, the memory test and
  scan shift, the three workloads of the IR-drop check.

The release 1.0 layout is commit ``21a93b5``, rebuilt in a checkout of
its own with ``make flow flow-final``; its DEF is byte-identical to that
of ``signoff-4``. The release 1.1 figures are those of the clean run
``signoff-6`` (commit ``da8480e``), whose ``make signoff`` runs the same
targets on its own layout. ``make power-targets`` judges them against
the figures of 1.0, which ``flow/power.mk`` holds as its baselines::

   make power power-use power-targets THREADS=8

2 Release 1.0 by the same scripts
=================================

``make power`` on the release 1.0 layout gave the figures below, within
0.1% of those of ``signoff-4`` in the integration datasheet. They are
the baselines of dense traffic and the memory test.

.. table:: Workload power of release 1.0

   ==============  ========  ==========  ==========
   Workload        Power     VDD x1.25   VSS x1.25
   ==============  ========  ==========  ==========
   Dense traffic   48.02 mW  0.503%      0.504%
   Memory test     72.61 mW  0.654%      0.593%
   Scan shift      13.52 mW  0.190%      0.180%
   ==============  ========  ==========  ==========

3 Results
=========

The figures of both releases are listed below.

.. table:: Power, release 1.0 and 1.1

   ===============================  ============  ============  ========
   Figure                           1.0           1.1           1.1/1.0
   ===============================  ============  ============  ========
   Idle, 20 us                      32.692 mW     2.714 mW      0.083
   Events window, 18.22 us          39.912 mW     17.396 mW     0.436
   Events window energy             727.2 nJ      317.0 nJ      0.436
   Dense window, 213.74 us          41.777 mW     20.331 mW     0.487
   Average, 400 frames/s, events    32.706 mW     2.740 mW      0.084
   Dense traffic (``make power``)   48.02 mW      27.22 mW      0.567
   Memory test (``make power``)     72.61 mW      64.86 mW      0.893
   Scan shift (``make power``)      13.52 mW      13.96 mW      1.033
   ===============================  ============  ============  ========

``make power-targets`` passed::

   figure                      this layout   baseline   ratio   bound
   PASS  idle                     2.714 mW  32.692 mW   0.083   0.500
   PASS  dense traffic           27.217 mW  48.024 mW   0.567   1.020
   PASS  memory test             64.859 mW  72.607 mW   0.893   1.020
         average at use rate      2.740 mW  32.706 mW   0.084      --
   power-targets: PASS

Idle power fell to 8.3% of that of release 1.0, so the average at the use
rate, which idle power sets, fell to 8.4%. Dense traffic fell by 43%,
because the queues, the encoder and the engine stand still for most of a
frame. The memory test fell by 11%. Scan shift rose by 3.3%, since
``scan_en`` opens every gate and the 34 gates and their subtrees toggle
with the registers. Shift is no target of this release and stays the
lightest workload.

The idle groups are listed below.

.. table:: Idle power by group, mW

   ==============  ==========  ==========
   Group           1.0         1.1
   ==============  ==========  ==========
   Clock tree      9.3960      1.8307
   Clock gates     0.0150      0.0505
   Registers       23.2720     0.8224
   Combinational   0.0045      0.0051
   Macros          0.0049      0.0049
   Leakage         0.0149      0.0151
   Total           32.6923     2.7137
   ==============  ==========  ==========

The clock tree that several units share, from the ``clk`` pad to the 34
gates, the free registers and the macro branch, now draws 1.50 mW, 55%
of idle power. The free registers of the sequencer's state machine, the
``clk`` side of the SPI target and the bus answer of ``host_regs`` draw
0.24 to 0.29 mW each. The gated units draw under 0.01 mW each.

4 IR drop
=========

The static drop of the three workloads at 1.25 times their current,
against 2% on each rail, is listed below.

.. table:: Static drop at 1.25 times the current

   ==============  ==============  ==============
   Workload        1.0 VDD / VSS   1.1 VDD / VSS
   ==============  ==============  ==============
   Dense traffic   0.503 / 0.504%  0.360 / 0.347%
   Memory test     0.654 / 0.593%  0.619 / 0.582%
   Scan shift      0.190 / 0.180%  0.203 / 0.190%
   ==============  ==============  ==============

The memory test stays the heaviest workload. The pad connections are
now two strips of 27 um in place of one of 60 um (run record Extra DRC
rules, section 2). A layout measured before the last hold change, with
the same grid, gave 0.700% on ``VSS`` for the memory test, so the drop
moves by about 0.1% with the placement of the current around the
strips. It stays within a third of the limit.

5 Not checked
=============

- Glitch power, since the activity comes from zero-delay simulation.
- The pads' core side, given as 0 because their Liberty mixes the core
  and I/O supplies.
- Other corners than the typical one.
