.. ------------------------------------------------------------------
.. signoff_clean.rst    Clean rebuild and whole sign-off run
.. ------------------------------------------------------------------

==========================================
Clean rebuild and sign-off
==========================================

1 Run
=====

The earlier whole sign-off runs judged build folders assembled step by
step. ``signoff-4`` is the first ``make signoff`` from a clean checkout
with an empty build folder, as one command in the background::

   git clone <repository> kws_clean        # commit 21a93b5
   make signoff THREADS=8 SIGNOFF_FLAGS=--record

It synthesized the RTL, ran every layout stage to the GDS with seal
ring, fill and the 0.7 ns slew limit of the flow's repairs, ran the
project's 21 own steps and their negative runs, and then every check
of the sign-off command. The routed DEF is byte for byte the one of the
working build at the same commit, so the flow repeats exactly at a
pinned thread count.

.. table:: Wall time of signoff-4

   ===============================================  ==========
   Part                                             Time
   ===============================================  ==========
   Synthesis and layout stages to the final DEF     about 3 min
   GDS with seal ring and fill                      487 s
   Stricter antenna deck                            795 s
   Own steps in all (21, from synthesis on)         33 min
   Sign-off command                                 27 min
   Whole ``make signoff``                           3,379 s (56 min)
   ===============================================  ==========

2 Result
========

The run ends::

   signoff: 21 of 21 own steps passed
   SIGNOFF OPEN kws_chip (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
   signoff: own steps 21 of 21, sign-off command exit 0

``electrical`` is the one open check, on the MISO pad load listed in
``signoff/pending`` (run record Electrical check on the MISO pad). The
four checks that do not apply have nothing to judge: no frozen
database, no committed view to compare, no hardened block and no
planted fault are configured. ``record`` wrote the figures of this run
to ``runs/signoff.csv``.

.. table:: Main figures before and after

   ========================  =====================  =====================  ================
   Figure                    signoff-3              signoff-4              Limit
   ========================  =====================  =====================  ================
   Setup slack               +0.269 ns              +0.152 ns              0
   Hold slack                +0.118 ns              +0.117 ns              0
   Setup with grounded fill  -0.050 ns (measured    +0.039 ns              0
                             later)
   Cell area                 808,259 um2            815,419 um2            --
   Standard cells            45,856                 46,576                 --
   Utilization, final        53.5%                  53.7%                  53%
   Power, memory test        31.37 mW (whole run)   73.07 mW (test only)   --
   IR drop, sign-off         0.33%                  0.518%                 1.6%
   IR drop, own, 1.25 x      0.554% (older layout)  0.654%                 2%
   Hold cells                1.52%                  1.62%                  8%
   Strict antenna deck       not run                0 violations           --
   ========================  =====================  =====================  ================

The setup slack fell by 0.117 ns because the slew limit rebuilt the
``scan_en`` buffer tree: the worst path is now ``scan_en`` to the scan
enable of ``u_spi.read_enable`` in capture mode. In functional use the
worst is +0.25 ns. The lower slack is the price of the fill margin
(run record Fill in timing and strict antenna deck).

3 Own steps
===========

Each step below passed on the same routed database; each ``-test`` step
is the negative run of the check before it and passed by failing on
its bad input.

.. table:: Own steps of signoff-4

   ========================  ==================================================================
   Step                      Result
   ========================  ==================================================================
   ``flow``                  Floorplan check: 9 of 9, utilization 52.90% at placement
   ``flow-final``            Insertion 2.535 ns mean, 2.637 ns max; register skew 0.178 ns;
                             wake branch 0.898 ns; clock pin slew 66 ps; hold cells 1.62%
   ``gds``, ``check-tm2``    Closest pair of wide TopMetal2 edges 5.000 um
   ``antenna-strict``        0 violations in every rule
   ``power``, ``ir``         Memory test 72.61 mW, 0.654% on VDD at 1.25 x; dense traffic
                             48.02 mW, 0.504%; scan shift 13.52 mW, 0.190%
   ``fill-timing``           Setup +0.039 ns and hold +0.122 ns with grounded fill
   ``gatesim``               Memory test 10,285 cycles, both fault runs name the broken macro
                             and its first failing address, flush and random shift through all
                             eight chains
   ``views``                 Every view built and read back
   ``unit``                  Pop to first row write 5 cycles in L0 to L4
   ``reset-check``           No control output unknown after reset
   ========================  ==================================================================

4 Notes of the sign-off command
===============================

Some checks pass with a note that says what they left out. They are
repeated here, since they bound what the run shows:

- ``rtl``: 102 of 25,159 compare points (the activation's scaled value)
  rest on 20,000 random cycles, not on a proof. ``equiv`` proves the
  netlist against the RTL with ``scan_en`` at 0 and without the scan
  outputs.
- ``antenna``: the pad cells' and bond pads' inputs carry no gate area
  in their LEFs and are not checked. The stricter deck on the GDS found
  no violation.
- ``drc`` and ``lvs``: the kit's macros and pad cells are black boxes.
  The kit's extra rules are left out of ``drc`` by the configuration.
- ``corners``: the kit's extraction rules are nominal only, and the slow
  and fast corners scale their capacitance by 1.12 and 0.88.
- ``exceptions``: the multicycle paths at ``constraints/ports.tcl``
  lines 38 and 39 rest on the bench assertion of the chip-select lead.

5 Not run
=========

- The kit's extra DRC rules.
- Timing with floating fill, and crosstalk.
- The release bars are recorded in the run record Release 1.0.
