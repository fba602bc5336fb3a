.. ------------------------------------------------------------------
.. eco1_release_1_2.rst    ECO 1 on the routed layout of release 1.1
.. ------------------------------------------------------------------

==========================================
ECO 1 of release 1.2
==========================================

Release 1.2 adds the wake confirmation and the new revision codes
(interface, sections 6.1 and 7.3) by a functional ECO on the routed
database of release 1.1 (specification, section 13). This record gives
the stage as it was built and the figures of the ECO part against
release 1.1. The figures are those of the clean run ``signoff-7`` (commit
``0d65a70``) unless a line names another run. The clean run at the
release commit ``4ed252d`` (``signoff-8``) gave the same DEFs and figures.

1 Start
=======

``make`` rebuilds release 1.1 from its frozen RTL and scripts first.
The ECO starts only from a final DEF whose SHA-256 equals that of the
release 1.1 build (``signoff-6``, commit ``da8480e``), kept in
``eco/base.sha256``::

   ec5ab7caf51a6a136cda841c827e1ceacd001b73a59fa1cb4b20e0b2126280e9  build/flow/final.def

The rebuild gave that hash at four and at eight threads, and again in
``signoff-7`` (``eco: build/flow/final.def equals release 1.1's``).

2 Logic patch
=============

The synthesis of the patched RTL has 36,967 cells and 7,312 registers,
against 37,098 and 7,296 for the frozen RTL. The difference of cells is
the synthesis of the whole chip moving, not the change, so the patch
takes cones, not the new netlist. ``tools/eco_points.py`` compares the
two syntheses register by register and finds 31 changed points: the 16
new registers, the four wake registers, the eight bits of the host read
data register, two bits of the TAP's data register and the enable of
the wake settings gate.

``flow/eco_patch.py`` walks each point's cone in the new synthesis back
to registers, pads and macros. Of the nets it met, 262 were taken from
the routed database, each proved equal (or complementary) by the SAT
solver on the miter of the two cones; 381 such proofs passed and 96
candidates that simulation had matched were refuted. The rest, 318
cells, were copied, 32 of them inverters for complementary nets.

.. table:: Cells of the patch (``build/eco1/patch.rpt``, ``flow/eco1.tcl`` log)

   ======================================  ======
   Item                                    Count
   ======================================  ======
   Cells copied from the new synthesis     318
   New registers (scan flops)              16
   Leaf buffers, clock and scan enable     4
   Repair cells on new and rewired nets    132
   Cells added in all                      470
   Cells left without loads, removed       247
   Old scan-path cells removed             8
   Cells removed in all                    255
   Start cells moved or resized            0
   ======================================  ======

3 Placement, clock and scan
===========================

The new cells start at the mean of the cells that they connect to and
were legalized with every start cell locked. They moved 4.6 um at the
median and 68.8 um at most. Fill cells came out for legalization; 691
lay under new cells and stay out, the others returned under their own
names, and 943 new fill cells close the gaps.

Every leaf of the wake settings gate's subtree drives eight registers,
the tree's cluster size. The 16 new registers form two groups of eight,
on ``eco1_clknet_leaf_0`` and ``_1`` under ``clknet_3_5__f__00753_`` and
``clknet_3_6__f__00753_``, which had six loads each. Their scan enable
comes from two new leaves of the scan-enable tree in the same way.

All 16 new registers went into chain 4, where they lengthen it least.
Balancing then moved 26 flops across chain borders, between neighbouring
chains only, and 97 scan inputs were joined to a new source. The chains
end with 893, 893, 894, 894, 894, 894, 893 and 893 flops. The moves made
the chains 767 um shorter in all, since each flop that crosses is the
one whose move costs least, and some cost less than nothing.

The map below shows the cells that the ECO added (red) and removed
(blue) over the die, with the macros in grey (``make eco-map``). They
gather at the wake logic and the host registers in the middle of the
core. The few at the top left and between the macro rows are scan flops
that changed chain and their repair buffers.

.. image:: ../doc/figures/eco1_map.png

4 Routing
=========

977 nets whose pins changed lost their wires and were routed again by
the incremental global route and the detailed router, which ended with
no violation. The table compares the final DEF with that of release
1.1 (``make eco-report``).

.. table:: Nets (``build/eco1/flow/reports/eco_report.txt``)

   ==================================================  ======
   Item                                                Count
   ==================================================  ======
   Nets added                                          470
   Nets removed                                        255
   Start nets rerouted                                 738
   of these, with changed pins                         507
   with unchanged pins, within 10 um of a new cell     223
   with unchanged pins, beside new wiring              8
   with unchanged pins, otherwise                      0
   Nets rerouted as the sign-off command counts them   1,463
   Clock nets rerouted                                 13
   ==================================================  ======

Every start net that moved without a change of its pins lies within
10 um of a new cell, whose pins and fill the router had to clear, or
beside the new wiring of a net whose pins changed (eight nets, such as
two nets at the pins of ``u_wgt2`` beside the rerouted scan output of
``u_wgt2.dout_q[11]``, a flop that changed chain). Of the 13 clock nets,
two gained a leaf buffer and 11 leaf nets were moved locally next to new
cells. The wiring of the clock trunks did not change.

The wires of 12,415 nets are unchanged, yet their extracted capacitance
changed, by 5% on average, most of them in the 500 um around the new
cells. The extraction counts the coupling to the wires beside, above and
below, which the new and rerouted wires changed. The upper register tree
(``_00740_``) runs through that area. Its nets gained 2 to 4 fF, and
every register's insertion rose by 16 ps, with the skew unchanged.

5 Figures against release 1.1
=============================

Every figure of release 1.1 was measured again on the ECO part by the
same scripts and checks. The table lists them with release 1.1's from
the same clean run, whose release 1.1 part rebuilt that release's
layout byte for byte.

.. table:: Release 1.1 and the ECO part in ``signoff-7``

   ==========================================  ==========================  ==========================
   Figure                                      Release 1.1                 ECO part
   ==========================================  ==========================  ==========================
   Setup, worst of every mode, slow corner     +0.2442 ns (``wake[3]``)    +0.2429 ns (``wake[3]``)
   Hold, worst of every mode, fast corner      +0.1132 ns                  +0.1132 ns
   Setup and hold with grounded fill           +0.129 and +0.114 ns        +0.128 and +0.114 ns
   Insertion, mean and max, slow               2.864 and 2.959 ns          2.880 and 2.975 ns
   Register skew, slow                         0.220 ns                    0.220 ns
   Wake registers' branch                      0.966 ns                    0.967 ns
   ``clk`` to ``wake[0]`` at 5 pF, slow model  4.990 ns                    4.994 ns
   Hold cells                                  1.78% of cell area          1.76%
   Standard cells, area                        48,290, 826,499 um2         48,505, 829,194 um2
   Utilization, final                          53.89%                      53.94%
   Idle, average at the use rate               2.714, 2.740 mW             2.715, 2.742 mW
   Dense traffic, memory test                  27.217, 64.859 mW           27.219, 64.861 mW
   IR drop at 1.25 x memory test (own)         0.619% VDD                  0.619% VDD
   IR drop, sign-off                           0.489% VDD                  0.489% VDD
   Memory test                                 10,285 cycles               10,285 cycles
   Chains                                      891 and 892 flops           893 and 894 flops
   Mutants, lines, branches                    27/30, 99.06%, 95.14%       27/30, 99.07%, 95.22%
   DRC, LVS, antennas, TM2 spacing             pass, 5.000 um              pass, 5.000 um
   ==========================================  ==========================  ==========================

The worst setup path of both parts is the wake output ``wake[3]``, whose
register and pad path the ECO left alone (review finding E1): it lost
1.3 ps, about the 1 ps by which the wake branch now arrives later. Power moves by less than 0.1%, since the 16 new registers sit
behind the settings gate, which opens only at register writes, score
rows and clears.

6 What failed on the way
========================

- The first patch took nets on simulated values alone. For the host
  read data it took the old data net itself, since the two differ only
  at the ``REVISION`` and ``WAKE_CONFIRM`` addresses, which random
  vectors seldom reach, so the patch would have changed nothing there.
  Each match is now proved by the SAT solver.
- The second patch still took register outputs' copies unproved. The
  equivalence check of its final netlist ended without a proof and named
  the fault: a gate fed by a net that only simulation had equated with
  ``u_wake.wake_hits[2][7]``. Copies are proved too since, and the check
  passes (``eco-equiv``).
- Repair over the whole layout (``repair_design`` with the placement's
  estimate) inserted 911 buffers into 903 start nets and changed 2,917
  nets. Repair now sees only the new and rewired nets; start nets whose
  pins are unchanged are held, and 132 cells repair the rest.
- The router inserted a diode on fill in one run (``DPL-0033`` in the
  placement check). Fill under router diodes is removed and refilled
  after routing.
- The leaves under the settings gate were full, so the new registers
  could not join an existing leaf; they take two new leaf buffers.
- A first synthesis of the patched RTL from another folder read no
  clocks (the SDC sources files by relative path) and gave another
  netlist; the ECO's synthesis runs from the project's root, as the
  release's does.
- The review of the plan (E1) showed that a cone could take a wake
  register's own output, which drives its pad through three to five
  inverters. No net on the way from a register to an output pad is taken
  now.

7 Not checked
=============

The extra DRC rules ran once, on the ECO's GDS of a working build at
commit ``0d65a70`` (``drc-extra-3``, 3,181 s, 0 markers). That build's
final DEF has the SHA-256 ``85575eae...74cda8``, and so has the ECO's
final DEF of ``signoff-7``. Floating fill and
crosstalk are not analysed, as for release 1.1. The router's moves of
unchanged nets are explained by distance only, not by reading the
router's log.
