.. ------------------------------------------------------------------
.. integration.rst    Datasheet for board and package integration
.. ------------------------------------------------------------------

==========================================
Neman-KWS integration datasheet
==========================================

1 Device
========

Neman-KWS is a four-stream keyword and event detector in IHP SG13G2. The
host writes features over SPI, and the chip raises one wake pin for each
stream. This datasheet gives what a board and a package need: pads,
supplies, clocks and resets, pin timing with the loads that it assumed,
power, the hand-off views, and the misses and open checks. The protocol
and the registers are given in Neman-KWS interface.

This datasheet describes release 3.2 of both dies. Release 3.2 changes
the function of both dies in one point: a frame that waits when a
``CONTROL.CLEAR`` request is registered now always runs after the clear
(specification, section 6.3, and interface, sections 7.1 and 7.2). Both
dies read new codes and are laid out again from the changed RTL. As in
release 3.1, the L-shaped die is laid out once for a ``clk`` of 9.09 ns
(110 MHz) and the same layout is timed at 10 ns and at 9.09 ns, so
``kws_chip`` comes in two grades, 100 MHz and 110 MHz. The rectangular
die stays a 100 MHz part.

Since release 3.0 the chip is built as two dies from one RTL and one
flow: ``kws_chip``, the L-shaped die of every earlier release, and
``kws_chip_rect``, a rectangular derivative die (specification, section
9.5). Both dies have the same function, the same pads and the same pad
order on the same sides. They differ in their outline, in the
coordinates of their bond pads and in the part number of the IDCODE.
Release 3.0 took the function of release 2.1 into its RTL, with the
missed-wake flags as functional flops (interface, sections 6.1 and
8.2). Both dies keep the spare cells and metal-programmable constants
of release 2.0, so that a later functional change can be made in the
metal layers alone (section 11). The pins, supplies and board loads of
both dies are those of every release since 1.1, and so are the outline
and the bond pads of ``kws_chip``. Section 10 lists every release and
gives what release 3.0 changes against release 2.1.

The chip is **not signed off**. Release 3.2 rests on two runs. The clean
run ``signoff-14`` built both dies from a clean clone of commit
``0e7a30f`` with ``make signoff``. The rectangular die passed its 33 own
steps, and its configuration ``kws_chip_rect`` came out OPEN with 29
checks passed and ``electrical`` open on the MISO pad load (section
9.1). The L-shaped die passed its 39 own steps, but its configuration
``kws_chip`` (10 ns) failed on ``parasitics``: the extractor had dropped
one wire piece of ``net7416``, so that the net's extracted wires left a
pin unjoined although its routed wires join every pin. Every other check
came out as in ``signoff-13``, and the run was stopped during the
configuration ``kws_chip_110`` (9.09 ns). Commit ``3cf9419`` therefore
extracts the routed layout in the ECO stage of the flow and routes again
every net whose extracted wires leave a pin unjoined. On the L-shaped
die this reroutes ``net7416`` alone. The rectangle's routed layout of
``signoff-14`` has no such net, so the commit leaves that layout as it
is. The run ``signoff-15`` then built the L-shaped die alone from a
clean clone of commit ``3cf9419`` with ``make signoff-kws_chip``, which
runs its own steps and both of its configurations with the figures
recorded. It passed its 40 own steps, and ``kws_chip`` came out OPEN
with 29 checks passed, ``parasitics`` among them, and ``electrical``
open. ``kws_chip_110`` came out OPEN with 28 checks passed, ``slack``
open on the wake outputs alone (section 9.4) and ``electrical`` open.

The figures of ``kws_chip`` come from ``signoff-15`` and those of
``kws_chip_rect`` from ``signoff-14``, unless a figure names another
run. The main figures of both dies are listed below, with those of
release 3.1 of ``kws_chip`` (``signoff-13``) where they differ.

.. table:: Device summary

   ====================  ================================  ================================  ==============================
   Item                  ``kws_chip``, release 3.2         ``kws_chip_rect``, release 3.2    Source
   ====================  ================================  ================================  ==============================
   Shape                 L-shaped core, as in every        Rectangular core, derivative      Specification, sections 9.1
                         earlier release                   die since release 3.0             and 9.5
   Die                   3312 x 2952 um (9.777 mm2),       3312 x 2710 um (8.976 mm2),       Figure ``die_area_um2`` of
                         seal ring included                seal ring included                ``signoff-15`` and
                                                                                             ``signoff-14``
   Core                  2571.36 x 2211.30 um bounding     2571.36 x 1969.38 um              Flow settings of each die
                         box. The 856.8 x 737.1 um         rectangle
                         south-east notch stays free
                         for the ADC variant
   Cells                 846,764 um2 of standard cells     842,161 um2 of standard cells     Figure ``cell_area_um2`` of
                         (848,072 in 3.1) and 11 SRAM      and the same 11 SRAM macros       ``signoff-15`` and
                         macros (1,897,330 um2)                                              ``signoff-14``, macros as in
                                                                                             release 2.0
   Spare and revision    25 spare groups with their        25 spare groups with their        Spare and revision cell lists
   cells                 clock branch (753 cells), 31      clock branch (756 cells), 31      of each die, generated from
                         revision bits (93 cells)          revision bits (93 cells)          its final layout
   Codes                 ``REVISION`` ``0x06``, IDCODE     ``REVISION`` ``0x06``, IDCODE     Interface, sections 6.1 and
                         ``0x64B57001``                    ``0x64B58001``                    8.3
   Pads                  56: 33 signal, 23 supply,         The same pads in the same         Section 2, generated
                         70 x 70 um bond pads              order on the same sides
   Core supply           1.2 V, timed from 1.08 to         The same                          Corners of each die's
                         1.32 V                                                              sign-off configuration
   I/O supply            3.3 V, timed from 3.0 to          The same                          I/O Liberty files of those
                         3.6 V                                                               corners
   Temperature           -40 to 125 C                      The same                          Same corners
   Core clock            100 MHz (``clk``, 10 ns) and      100 MHz (``clk``, 10 ns)          Specification, sections 5
                         110 MHz (9.09 ns), one layout                                       and 14
   Sign-off slack        10 ns: setup +0.369 ns, hold      Setup +0.244 ns, hold             Section 4.1, ``signoff-15``
                         +0.117 ns. 9.09 ns: wake          +0.125 ns                         and ``signoff-14``
                         outputs -0.541 ns (open), every
                         other path +0.291 ns, hold
                         +0.117 ns
   Core power            2.713 mW idle, 2.740 mW at        2.787 mW idle, 2.814 mW at 400    Section 6, ``make power`` and
                         400 frames a second, up to        frames a second, up to 65.446     ``make power-use`` of
                         64.831 mW in the memory test at   mW in the memory test             ``signoff-15`` and
                         100 MHz. 2.984, 3.011 and                                           ``signoff-14``
                         71.345 mW at 110 MHz
   ====================  ================================  ================================  ==============================

.. include:: pinout.rst

2.3 Pads of kws_chip_rect
-------------------------

The pads of ``kws_chip_rect`` are generated by the same script, with
the same checks, from the routed layout of that die (``make
DIE=kws_chip_rect doc-pinout``). Its die measures 3312.0 x 2710.0 um.
Pad numbers, pins, directions, pad cells, instances and sides are those
of ``kws_chip`` in section 2.1, and so are the bond pads of 70 x 70 um,
which stand 70 um inside the die edge. The coordinates differ. The
rectangular die is 242 um lower, so its north pads keep their x and
stand 242 um lower, and its pads are spread evenly along each side, so
the pads of the west, south and east sides take new places along their
side. A few pads of both dies are listed below, from the two generated
tables.

.. table:: Bond-pad centres that differ between the dies

   ===  ===============  =====  ======================  ======================
   Pad  Pin              Side   ``kws_chip`` X, Y (um)  ``kws_chip_rect`` X, Y
                                                        (um)
   ===  ===============  =====  ======================  ======================
   1    ``VDD``          West   105.0, 2516.0           105.0, 2286.0
   10   ``VSS``          West   105.0, 435.0            105.0, 423.0
   11   ``clk``          South  366.0, 105.0            375.0, 105.0
   21   ``test_mode``    South  1295.0, 105.0           1489.0, 105.0
   34   ``IOVDD``        South  2878.0, 105.0           2936.0, 105.0
   35   ``IOVDD``        East   3207.0, 505.0           3207.0, 492.0
   40   ``VSS``          East   3207.0, 2447.0          3207.0, 2217.0
   48   ``wake[0]``      North  1739.0, 2847.0          1739.0, 2605.0
   50   ``spi_miso``     North  1405.0, 2847.0          1405.0, 2605.0
   ===  ===============  =====  ======================  ======================

Every pad of the ring of ``kws_chip_rect`` is listed below in ring order.

.. include:: pinout_rect.rst
   :start-after: Every pad of the ring is listed below in ring order.
   :end-before: 2.2 Pads by side

The pads of each side of ``kws_chip_rect`` are counted below, with the
smallest distance between the centres of two neighbouring bond pads on
that side and the distance from the die edge to the outer edge of its
bond pads. The south side's least pitch is 111 um, where ``kws_chip``
has 90 um, and the north side keeps the 167 um of ``kws_chip``.

.. include:: pinout_rect.rst
   :start-after: the distance from the die edge to the outer edge of its bond pads.

3 Supplies
==========

Both dies have two supply pairs. The core pair feeds the logic and the
SRAM macros through a ring on TopMetal1 and TopMetal2 around the core.
The I/O pair feeds the output drivers and input receivers of the pad
ring. The pads of each net are joined by the pad ring's own rails, which
the pad cells form by abutment. The supply pads, which are the same on
both dies, are listed below.

.. table:: Supply pads

   =========  ========================  =====  =====================  ==========================
   Net        Pad cell                  Pads   Sides                  Voltage
   =========  ========================  =====  =====================  ==========================
   ``VDD``    ``sg13g2_IOPadVdd``       6      North 2, East 2,       1.2 V (1.08 to 1.32 V)
                                               West 1, South 1
   ``VSS``    ``sg13g2_IOPadVss``       6      North 2, East 2,       0 V
                                               West 1, South 1
   ``IOVDD``  ``sg13g2_IOPadIOVdd``     6      North 2, South 2,      3.3 V (3.0 to 3.6 V)
                                               West 1, East 1
   ``IOVSS``  ``sg13g2_IOPadIOVss``     5      North 2, West 1,       0 V
                                               South 1, East 1
   =========  ========================  =====  =====================  ==========================

Bond every supply pad. The IR-drop analysis (section 6) takes all six
``VDD`` and all six ``VSS`` pads of the die as ideal sources at the
points where each pad meets its connection to the core ring. A package
that leaves one out lies outside that analysis.

Signal pins swing between ``IOVSS`` and ``IOVDD``. Sign-off timing reads
the kit's I/O Liberty at 3.0 V (slow), 3.3 V (typical) and 3.6 V (fast).

4 Clocks and resets
===================

4.1 Clocks
----------

The chip has three clocks, asynchronous to each other in functional use.
Their periods are those of the specification, section 5, and of
``constraints/clocks.tcl``, and are listed below.

.. table:: Clock inputs

   ============  =========================  ======================================================
   Pin           Period                     Requirement
   ============  =========================  ======================================================
   ``clk``       10 ns (100 MHz), or 9.09   Runs in functional use and in the memory test. The
                 ns (110 MHz) on            tester runs it at 25 MHz for scan
                 ``kws_chip``; 40 ns in
                 scan shift and capture
   ``spi_sck``   40 ns at least (25 MHz)    SPI mode 0: idles low, data change on the falling
                                            edge. Runs only while ``spi_cs_n`` is low. In scan
                                            shift and capture it runs in phase with ``clk``
   ``jtag_tck``  100 ns at least (10 MHz)   Test clock of the TAP
   ============  =========================  ======================================================

Timing assumed a 50% duty cycle on every clock, and 0.3 ns of setup and
0.05 ns of hold uncertainty. Board clock jitter has to fit inside that
uncertainty. On both dies ``clk`` enters at the south-west corner (pad
11). The four wake registers take it on an early branch of their own
(specification, section 10). The clock tree of each die at the slow
corner in ``func`` is listed below, from the flow's final clock report
in ``signoff-15`` and ``signoff-14``, with release 3.1 of ``kws_chip``
from ``signoff-13``. The tree does not depend on the grade. As in release
3.1, the L-shaped die aims the leaves of its register tree at a slower
edge than the rectangle, which keeps the tree settings of release 3.0
(specification, section 14.3).

.. table:: Clock tree, slow corner

   ==========================================  ============  ============  =================
   Item                                        ``kws_chip``  ``kws_chip``  ``kws_chip_rect``
                                               3.2           3.1           3.2
   ==========================================  ============  ============  =================
   ``clk`` insertion to the registers, mean    2.610 ns      2.659 ns      2.824 ns
   ``clk`` insertion to the registers, max     2.702 ns      2.780 ns      2.901 ns
   Skew between registers                      0.203 ns      0.247 ns      0.210 ns
   Wake registers' branch                      0.928 ns      0.920 ns      0.897 ns
   ==========================================  ============  ============  =================

The 100 spare flops take ``clk`` through a branch of their own, behind a
root gate beside the pad, and the flops of each spare group behind a
gate of the group (specification, section 13.3). These gates open on
``test_mode``, and through their test enable on the spare clock net
``spare_clock_run``, which is high while the memories are cleared after
reset or on request, outside a memory test. Delay cells behind the root
gate bring the spare flops' clock to within 0.1 ns of the registers'
mean insertion. In use the branch stands still and only the root gate's
clock pin toggles. Since neither enable is held low in ``func`` or
``bist``, timing analysis sees every spare flop clocked in every mode.
In release 2.0 no spare flop was clocked in functional use or in the
memory test.

The sign-off slack of each configuration is listed below, from
``signoff-15`` for ``kws_chip`` and ``signoff-14`` for
``kws_chip_rect``. It is the worst over every mode at the slow and fast
corners, on the extracted layout with 5% of on-chip variation, without
the metal fill. Section 9.2 gives the worst setup slack with the
fill.

.. table:: Sign-off slack

   ==================  ==================  =====================  =================
   Slack               ``kws_chip``,       ``kws_chip``, 9.09 ns  ``kws_chip_rect``
                       10 ns               (``kws_chip_110``)
   ==================  ==================  =====================  =================
   Worst setup         +0.369 ns           -0.541 ns, wake        +0.244 ns
                                           outputs (open)
   Worst setup of the  +0.369 ns           +0.291 ns              +0.244 ns
   other paths
   Worst hold          +0.117 ns           +0.117 ns              +0.125 ns
   ==================  ==================  =====================  =================

The 110 MHz grade rests on the sign-off timing of the whole layout at
9.09 ns and on the memory test at 9.09 ns, in the testbench and on the
final netlist. Scan capture stays at 25 MHz, so no logic is tested at
speed on the tester.

4.2 SPI chip select
-------------------

The interface, section 2, sets the lead and lag of ``spi_cs_n`` against
``spi_sck``. They are listed below.

.. table:: spi_cs_n timing

   ======================================================  =============================
   Requirement                                             Minimum
   ======================================================  =============================
   ``spi_cs_n`` falls before the first rising SCK edge     One SCK period (40 ns at
   (lead)                                                  25 MHz)
   ``spi_cs_n`` rises after the last falling SCK edge      One SCK period
   (lag)
   ``spi_cs_n`` high between two transactions              100 ns
   ======================================================  =============================

The timing constraints rely on the lead: chip select gets two SCK cycles
to its first edge (``constraints/ports.tcl``), and the testbench checks
the lead on every transaction.

4.3 Resets
----------

Each reset is asserted asynchronously and needs no running clock while
it is low. The minimum lengths of the interface, section 3, are listed
below.

.. table:: Reset inputs

   ======================  ===========  ==========================================================
   Reset                   Min. length  Effect
   ======================  ===========  ==========================================================
   ``rst_n`` low           50 ns        Resets the ``clk`` and ``spi_sck`` logic. The chip leaves
                                        reset two ``clk`` edges after ``rst_n`` rises
   ``jtag_trst_n`` low     100 ns       Resets the TAP and its ``SETUP`` register
   ``spi_cs_n`` high       100 ns       Resets the SPI counters, shift registers and the MISO
                                        output and enable
   ======================  ===========  ==========================================================

After ``rst_n`` the chip clears its history memory for about 1,030
``clk`` cycles (``STATUS.CLEARING``), and the host then loads the
weights. A transaction may start as soon as the chip is out of reset,
provided ``spi_cs_n`` was high at or after the release of ``rst_n``. The
tester releases ``jtag_trst_n`` with ``jtag_tms`` high, and starts a
memory test at least one ``jtag_tck`` period after ``rst_n`` rises.

``test_mode`` and ``scan_en`` must be held at 0 in functional use. The
functional and memory-test modes are timed with both at 0, and
``scan_out`` then stays at 0.

5 Pin timing and board loads
============================

The budgets of the interface, section 2, were timed with the board
drivers and loads below (``constraints/ports.tcl`` and the limits of
each die's sign-off configuration). Every input was driven by the kit's
``sg13g2_buf_4`` cell, which gives edges of about 0.3 ns at the pad
(0.31 to 0.32 ns on ``spi_sck`` in the slow timing reports of
``signoff-9``). Both dies of every release since 3.0 keep these
budgets, drivers and loads. The slack in the table is that of release
2.0: the worst over the four modes at the slow corner (1.08 V, 125 C)
in the sessions without fill of ``make fill-timing`` in ``signoff-9``,
which time the extracted layout with sign-off's constraints, propagated
clocks and on-chip variation. The scan pins are taken in shift and
capture, where their budget applies. The worst slack of each die of
release 3.2 over every path is given in section 4.1.

.. table:: Pin budgets, loads and slack of release 2.0

   ==========================  ============  ==============================  ==========  =========
   Pins                        Pad cell      Budget                          Board load  Slack
   ==========================  ============  ==============================  ==========  =========
   ``spi_mosi``                In            Valid 18 ns after SCK falls     --          1.45 ns
   ``spi_cs_n``                In            Valid 18 ns after SCK falls;    --          --
                                             lead and lag of 4.2
   ``spi_miso``                TriOut16mA    Valid 15 ns after SCK falls     10 pF       6.17 ns
   ``jtag_tms``, ``jtag_tdi``  In            Valid 40 ns after TCK falls     --          8.70 ns
   ``jtag_tdo``                TriOut4mA     Valid 50 ns after TCK falls     5 pF        41.3 ns
   ``wake[3:0]``               Out16mA       Valid 4 ns before the next      5 pF        0.17 ns
                                             ``clk`` edge
   ``scan_in[7:0]``            In            Valid 16 ns after ``clk``       --          20.7 ns
                                             rises (shift, capture)
   ``scan_en``                 In            Same, timed in capture          --          3.67 ns
   ``scan_out[7:0]``           Out4mA        Valid 20 ns before the next     5 pF        10.4 ns
                                             ``clk`` edge (shift)
   ==========================  ============  ==============================  ==========  =========

The sessions list the worst paths of each path group. The recovery
paths from ``spi_cs_n`` are not among them, so the table gives no
recovery slack for ``spi_cs_n``. Its removal paths are, with 1.70 ns at
the slow corner in ``func`` and ``bist``.

Pad cell names drop the prefix ``sg13g2_IOPad``. The loads are the board
loads at the pin. The kit's I/O Liberty gives the tri-state pads a pin
capacitance of their own, which adds to the board load: 0.25 pF for
``spi_miso`` and 0.17 pF for ``jtag_tdo`` at the slow corner. The loads
lie above the pads' Liberty ``max_capacitance`` (0.66 to 2.2 pF at the
slow corner), so sign-off holds them to the range of the pads' delay
tables instead. A board load above the figure in the table is outside
the timing.

The budgets are the same at both grades of ``kws_chip``. At 9.09 ns the
wake pins are valid 3.46 ns before the next ``clk`` edge instead of 4 ns
(section 9.4), and every other pin keeps its budget, since the SPI,
JTAG and scan budgets count from their own clocks.

In release 2.0 the wake pins had the least margin of the chip, and with
the metal fill counted as grounded wires their slack fell to 0.034 ns.
In release 3.0 the flow times the wake outputs 0.15 ns tighter than the
interface, so that repair leaves a margin for the fill, and the fill
keeps off the wires from the wake registers to their pads as it keeps
off the clock wires (section 9.2). The two falling-edge flops of the
MISO output take ``scan_en`` on a branch of their own, which gave the
capture path 3.67 ns in release 2.0 where release 1.0 had 0.15 ns. In
release 3.0 hold repair leaves the way from the ``scan_en`` pad to that
branch alone, and every other load on it gets a buffer of its own.

6 Power
=======

The chip spends nearly all of its time waiting for the next frame, so
its power in use is set by its idle power. Idle power and the average
in use come from ``make power-use`` of each die, and the power of the
workloads of the IR-drop check from its ``make power``, in
``signoff-15`` for ``kws_chip`` and ``signoff-14`` for
``kws_chip_rect``, on the routed database that sign-off checked. Each
workload is simulated on the routed netlist without cell delays, so
glitch power is left out, and its power is taken at the typical corner
(1.2 V, 25 C). The figures are those of the core supply ``VDD``. The
current that the pads draw from ``IOVDD`` to switch the board loads is
not included. The methods are those of the run records Power at the use
rate, release 1.0, and Power of release 1.1.

The power of the L-shaped die of release 3.2 at both clocks is listed
below with that of release 3.1's L-shaped die at 100 MHz
(``signoff-13``) and of the rectangular die of release 3.2.

.. table:: Core power

   =====================  ==========================================  =========  =========  =========  ==========
   Figure                 Conditions                                  3.2,       3.2,       3.1,       Rectangle,
                                                                      100 MHz    110 MHz    100 MHz    100 MHz
   =====================  ==========================================  =========  =========  =========  ==========
   Idle                   Set-up done, ``RUN`` = 1, no frame          2.713 mW   2.984 mW   2.822 mW   2.787 mW
                          pending, ``spi_cs_n`` high, 2,000 cycles
   Clock tree at idle     Share of the idle power above               1.828 mW   2.012 mW   1.939 mW   1.899 mW
   Average in use         Four streams at 100 frames a second of      2.740 mW   3.011 mW   2.849 mW   2.814 mW
                          the events scenario: idle power plus 100
                          times a second the first window's energy
                          above idle
   Dense traffic          Four streams, 2,000 cycles after the        27.209 mW  29.918 mW  27.261 mW  27.338 mW
                          fourth commit
   Memory test            All 11 macros, 2,000 cycles from 4,000      64.831 mW  71.345 mW  64.852 mW  65.446 mW
                          cycles after its start
   =====================  ==========================================  =========  =========  =========  ==========

The windows are counted in ``clk`` cycles, so that each holds the same
work at both clocks. At 110 MHz each figure is 1.0989 to 1.1005 times
its 100 MHz figure, close to the ratio of the clocks (1.1001), since
leakage and the host transfers timed by ``spi_sck`` do not scale. At
100 MHz idle and average are 0.109 mW below release 3.1's, and the
free-running clock tree alone draws 0.111 mW less (1.828 against
1.939 mW). The rest of idle stays within 0.1% of release 3.1's idle
power, and dense traffic and the memory test within 0.2% of release
3.1's. ``make power-grade`` holds the figures to the rule of the
specification, section 14.5, and ``make power-previous`` and ``make
power-targets`` hold the 100 MHz figures to releases 2.1 and 1.0.

Idle power was 32.69 mW in release 1.0, and the average 32.71 mW (run
record Power at the use rate, release 1.0, and the baseline of ``make
power-targets``). At idle the clock tree takes the trunk from the
``clk`` pad to the clock gates, the branches of the free-running
registers and the SRAM clock pins. Idle and average move with this
free-running tree, which each build sizes anew, where release 2.1 kept
the tree of release 2.0. The rest of idle stays within 0.1% of release
2.1's idle power on both dies. Dense traffic and the memory test stay
within 2% of release 2.1's. ``make power-previous`` holds each figure
within 2% of release 2.1's, and lets idle and average move further only
by the idle power of the clock tree, while the rest of idle and the
average above idle stay within 2%. In release 2.0 the spare set took
0.0016 mW at idle, most of it at the clock pin of the spare branch's
root gate, which stays closed in use, and the revision cells 0.00001 mW
(``signoff-9``).

The memory test is the heaviest workload of the IR-drop check on every
configuration. Its power and static IR drop are listed below.

.. table:: Memory-test power and static IR drop

   =========================  =========  ===========  =================
   Configuration              Power      VDD current  Drop VDD / VSS
                                         at 1.2 V     at 1.25 x
   =========================  =========  ===========  =================
   ``kws_chip``, 100 MHz      64.831 mW  54.0 mA      0.620 / 0.619 %
   ``kws_chip``, 110 MHz      71.345 mW  59.5 mA      0.681 / 0.680 %
   ``kws_chip_rect``          65.446 mW  54.5 mA      0.536 / 0.488 %
   =========================  =========  ===========  =================

The current is the power divided by 1.2 V. The drop is the static drop
at 1.25 times the workload's current, with the six ``VDD`` and six
``VSS`` pads of the die as ideal sources, against a limit of 2% of 1.2 V
on each rail. The other two workloads draw less: at 110 MHz dense
traffic dropped 0.354 / 0.380 % at 1.25 times its current, and the scan
shift, 200 shift cycles at 40 ns with 13.5 mW, 0.178 / 0.192 %. In scan
shift ``scan_en`` opens every functional clock gate and ``test_mode``
the spare gates, so every flop shifts.

Sign-off measures the memory-test run of its own bench over the test
itself. It gives 65.33 mW on ``kws_chip`` at 10 ns and 71.84 mW at 9.09 ns in
``signoff-15``, and 65.98 mW on ``kws_chip_rect`` in ``signoff-14``, at
the typical corner, and a static drop of 0.496%, 0.546% and 0.423% at
that current, against its limit of 1.6% (2% at 1.25 times the
current).

7 Hand-off views
================

``make views`` builds the hand-off views of ``kws_chip`` into
``build/views``, and ``make DIE=kws_chip_rect views`` those of
``kws_chip_rect`` into ``build/rect/views``. The views of ``kws_chip``
in ``build/views`` are those of its 110 MHz grade, and ``make
views-100`` builds those of its 100 MHz grade from the same layout into
``build/views_100``: the Liberty models and the SDC of each mode then
take ``clk`` at 10 ns, and the GDS, LEF, netlists and SPEF are the same.
Each die's views come from its final database of ``make flow-final`` and
its GDS of ``make gds``, and their files have the same names on both
dies. The target reads each view back once against its source, in a
fresh session of the tool that would use it, and fails if any read-back
fails. Every read-back passed on ``kws_chip`` at both grades in
``signoff-15`` and on ``kws_chip_rect`` in ``signoff-14``. The files and
their read-back are listed below. Paths are relative to the views folder
of the die.

.. table:: Hand-off views of make views

   ===============================  ==========================================  ==============================================
   File                             Content                                     Read-back
   ===============================  ==========================================  ==============================================
   ``kws_chip.gds``                 The whole die as ``make gds`` streams it,   KLayout: one top cell, box from (0, 0) to the
                                    with the kit's cells merged, the seal       die size of section 1 as in the LEF, the
                                    ring and the metal fill                     seal-ring shapes, fill on every metal
   ``kws_chip.lef``                 Abstract of the die: outline, 37 pins       Read with each Liberty model below. Its pins
                                    (33 signal and the four supplies) and       and the model's ports must be equal
                                    blockages
   ``lib/kws_chip_slow.lib``        Timing at the pins at 1.08 V, 125 C, in     Timed as a macro under a wrapper top. The
                                    the functional mode                         arrival at ``wake[0]`` at 5 pF and the least
                                                                                period of each clock must match the flat
                                                                                design
   ``lib/kws_chip_typ.lib``         The same at 1.2 V, 25 C                     The same
   ``lib/kws_chip_fast.lib``        The same at 1.32 V, -40 C                   The same
   ``kws_chip.v``                   Final netlist without supply connections,   Linked on the kit's LEF and slow Liberty,
                                    every instance included                     with the instances of the DEF
   ``kws_chip.pg.v``                The same netlist with the supply            Linked on the kit's LEF, every supply pin on
                                    connections of every instance, for LVS      ``VDD``, ``VSS``, ``IOVDD`` or ``IOVSS``
                                    and power-aware use
   ``spef/kws_chip.nom.spef``       Extracted wires of the final layout with    Read onto ``kws_chip.v`` without a warning
                                    the kit's one rule set (nominal)
   ``sdc/kws_chip.MODE.sdc``        Constraints of each mode (``func``,         Read on ``kws_chip.v``, every name found and
                                    ``bist``, ``shift``, ``capture``) after     every clock propagated. ``clk`` is the
                                    the clock tree, with propagated clocks      grade's period in ``func`` and ``bist`` (10
                                    and the board drivers and loads of          or 9.09 ns), 40 ns in ``shift`` and
                                    section 5                                   ``capture``
   ===============================  ==========================================  ==============================================

Each Liberty model is written in a session that loads only its own
corner, from the functional constraints and the SPEF with its
capacitance spread by 1.12, 1.00 and 0.88. The read-back times it with
propagated clocks and the constraints' 5% derates, and the arrival at
``wake[0]`` and the least period of each clock must match the flat
design within 0.5% or 10 ps. The read-back of the SPEF counts the
drivers without wires. Among them are the 450 outputs of the spare
logic, which have no net, and the drivers of nets that have no routed
wire: unused outputs, most of them on the second port of the dual-port
SRAMs, the unused tie of each revision cell, and the pads, whose nets
to their abutting bond pads have no wire. Release 2.0 also
had a repair buffer without loads (``rebuffer5``), which the flow of
release 3.0 no longer leaves. ``make views-test`` showed in
``signoff-9`` that the read-back fails on each of eleven bad views, and
names the reason.

The read-back of each SDC also reads the mode's own constraints on the
same netlist, and the two must give the same clocks, the same ports and
macro pins under case analysis, the same check_setup lists and the same
worst slack and TNS. The timer counts the inputs that a
``set_max_delay`` bounds in place of an input delay as missing one, and
the endpoints timed by that bound alone as unconstrained. The read-back
accepts these only where the bound is found, and names them in its
result. Ports held by case analysis need no input delay. The read-back
would also accept the data pins of a spare flop without a clock in the
mode, as it did in ``func`` and ``bist`` in release 2.0. In release 3.0
every spare flop is clocked in every mode (section 4.1). The run record
Hand-off SDC read-back gives the cause. In ``signoff-15`` and
``signoff-14`` the written SDC of every mode matched its source on both
dies. The ports and endpoints that the read-back named in ``signoff-9``
are listed below.

.. table:: Inputs and endpoints timed by a bound in signoff-9

   ========================  ==============================================  =========================================
   Modes                     Inputs without input delay                      Endpoints timed by the bound alone
   ========================  ==============================================  =========================================
   ``func``, ``bist``        ``jtag_trst_n``, ``rst_n``, ``scan_in[0:7]``    ``SCD`` of the eight scan-chain heads
   ``shift``, ``capture``    ``jtag_trst_n``, ``rst_n``                      none
   ========================  ==============================================  =========================================

An integrator must take the following into account. The run record
First hand-off views, section 4, gives the detail. The model writer of
release 3.0 is that of release 2.0, whose models in ``signoff-9`` still
carried the ``voltage_map`` and the ``spi_cs_n`` arcs described below.

* The timing models lose the false path from ``spi_cs_n`` through the
  MISO pad's enable to ``spi_miso`` of ``constraints/ports.tcl``,
  because the model writer leaves out exceptions with ``-through`` or
  ``-to``. The models keep combinational arcs from ``spi_cs_n`` to
  ``spi_miso``. A top that times the models must add a setup false path
  from ``spi_cs_n`` to ``spi_miso``, or it reports a miss of about 9 ns
  that cannot occur in use.
* The models carry no derate. A top must apply the 5% derate of
  ``constraints/clocks.tcl`` to them, as the read-back does.
* The models' ``voltage_map`` gives ``IOVDD`` the core voltage (1.08,
  1.20 and 1.32 V), where the pad Liberty has 3.0, 3.3 and 3.6 V.
  Timing is not affected, but a tool that checks supplies by voltage
  must be given the I/O voltages of section 3.
* The kit provides one extraction rule set, so one nominal SPEF is
  handed off. The slow and fast timing spread its capacitance by 1.12
  and 0.88 when it is read.
* Timing models exist for the functional mode only. The kit has fast
  SRAM Liberty at -55 C only, so the fast model mixes cells and pads at
  -40 C with SRAMs at -55 C.
* In ``kws_chip.v`` the pins of the 23 supply bond pads are tied to
  constants. ``kws_chip.pg.v`` places them on their supply nets.
* The netlists hold the spare cells and the revision cells. A tool that
  reports outputs without a net will name the 450 spare logic outputs.
* The views of both dies have the same file names. Keep them apart by
  their folders.
* The fill is in the GDS only. Its coupling to the signal wires is in
  neither the SPEF nor the timing models (section 9.2).

8 Package and board
===================

The package bonds 56 pads at the bond-pad centres of section 2: those
of section 2.1 for ``kws_chip`` and those of section 2.3 for
``kws_chip_rect``. The two dies have the same pad order on the same
sides, but their coordinates differ, so each die needs a bond diagram of
its own. The smallest bond-pad pitch is on the south side, 90 um on
``kws_chip`` and 111 um on ``kws_chip_rect``. On both dies every bond
pad stands 70 um inside the die edge, where the seal ring lies, and pad
1 is the northmost pad of the west side.

On the board, keep each output within the load of section 5. Inputs
were timed with edges of about 0.3 ns at the pad, and slower edges add
delay in the input pads that the timing does not cover. ``spi_miso`` is
at high impedance while ``spi_cs_n`` is high, so it may share the host's
MISO line with other SPI targets.

9 Misses and open checks
========================

9.1 MISO pad load
-----------------

The ``electrical`` check fails on ``u_pad_spi_miso/pad`` of both dies
of release 3.2, in ``signoff-14`` and ``signoff-15``, as it failed on
release 2.0 in every mode and corner of ``signoff-9``. The miss is
listed for each die in ``signoff/pending``. The pad and its board load
are the same on both dies. The run record Electrical check on the MISO
pad gives the detail, and its figures are listed below.

.. table:: MISO pad load

   ===================================  ====================================================
   Item                                 Figure
   ===================================  ====================================================
   Load on the pad pin                  10.25 pF (slow), 10.24 pF (typical, fast), in
                                        ``signoff-9``
   End of the pad's delay tables        10 pF, in every corner file of the kit
   Part above the board load            The pad pin's own 0.24 to 0.25 pF
                                        (``sg13g2_IOPadTriOut16mA`` Liberty)
   MISO valid at 10 pF, slow corner     8.53 ns after SCK falls, against 15 ns (slack
                                        6.17 ns), in the timing of release 2.0 of
                                        section 5
   Cost of the 0.25 pF above the        0.045 ns of pad delay (timing run of the record,
   tables                               on the layout of ``signoff-4``)
   ===================================  ====================================================

Every tri-state and bidirectional pad of the kit ends its tables at 10 pF
and adds 0.16 to 0.37 pF of its own, so no other pad of the kit clears
the check. A plain output pad would clear it but cannot release the
line, which the interface requires.

For the board, the effect is the following. With a MISO load of at most
9.74 pF, board trace, package and host input together, the pad stays
inside its characterised range at every corner. At the specification's
10 pF the chip met the 15 ns budget by 6.2 ns in release 2.0, but the
delay of its pad is extended 0.25 pF beyond the kit's tables.

9.2 Metal fill and antenna
--------------------------

``make signoff`` times the layout of each die with its metal fill and
runs the kit's antenna deck in its stricter form on the final GDS. The
fill keeps 2 um from every clock wire on its metal and 0.5 um from its
outline on the metals above and below. From release 3.0 it keeps off
the wires from the wake registers to their pads in the same way, from a
list that the final stage of the flow writes. The fill is read back from
the GDS and added as grounded wires, which gives each net the most
capacitance the fill can add. Every mode is timed at the slow and fast
corners, with and without fill. The methods are those of the run
records Fill in timing and strict antenna deck, and Fill kept off the
clock nets. The worst setup slack with and without the fill is listed
below, from ``make fill-timing`` of ``signoff-15`` for ``kws_chip`` and
of ``signoff-14`` for ``kws_chip_rect``. The L-shaped die is timed at
9.09 ns in every mode, with the wake outputs judged apart as the open
miss of section 9.4, and again at 10 ns in ``func`` and ``bist`` with
every path judged.

.. table:: Worst setup slack with the fill of release 3.2

   ======================================  =================  ===============  =================
   Item                                    ``kws_chip``,      ``kws_chip``,    ``kws_chip_rect``
                                           10 ns              9.09 ns
   ======================================  =================  ===============  =================
   Worst setup without fill                +0.368 ns          -0.541 ns,       +0.244 ns
                                                              wake outputs
   Worst setup with the grounded fill      +0.301 ns          -0.609 ns,       +0.194 ns
                                                              wake outputs
   Worst setup of the other paths with     +0.301 ns          +0.110 ns        +0.194 ns
   the grounded fill
   ======================================  =================  ===============  =================

The worst setup slack with the fill stays positive on every
configuration but on the wake outputs at 9.09 ns. At 9.09 ns the worst
of the other paths with the fill ends at a wake register. Since release
3.1 the flow repairs the paths into the wake registers with 0.3 ns of
margin for the fill, which had taken 0.26 ns from them in a first build
(run record Release 3.1, section 2.2). The strict antenna
deck found no violation on the final GDS of either die. The results of
release 2.0 in ``signoff-9`` are kept below for comparison.

.. table:: Fill timing and antenna deck of release 2.0 in signoff-9

   ======================================  ==================================================
   Item                                    Result
   ======================================  ==================================================
   Net capacitance, nominal                496.7 pF without fill, 559.8 pF with fill
                                           (+12.7%)
   Clock net capacitance, nominal          28.17 pF without fill, 29.68 pF with fill
                                           (+5.4%, 1,482 nets)
   Worst setup without fill                0.167 ns, ``func`` and ``bist``, slow corner,
                                           ``wake[1]`` register to pad
   Worst setup with fill                   0.034 ns, ``wake[2]`` register to pad
   Worst hold                              0.114 ns without fill, 0.115 ns with fill, fast
                                           corner
   Strict antenna deck                     0 violations
   ======================================  ==================================================

In release 2.0 every slack with fill was positive, and the wake outputs
kept the least margin with fill and lost 0.133 ns to it. Their margin
with fill was the smallest of any release up to then: release 1.1 kept
0.129 ns (``signoff-6``) and release 1.2 0.128 ns (``signoff-7``). The
clock nets that gained the most were leaves of the spare branch, by up
to 39 fF. In release 1.0, whose fill came up to the clock wires, the
clock nets gained 21.5% of capacitance from the fill and the wake
outputs kept 0.039 ns (run record Fill kept off the clock nets).

9.3 Not yet checked
-------------------

The following items are open without a failed check. None changes the
pinout or the board loads.

* Fill that floats was not modelled, so grounded fill and no fill bound
  it. No crosstalk analysis was run, and the typical corner was not
  timed with fill.
* The power figures of section 6 leave out the current of the I/O
  supply and glitch power, and the drop is static only.
* The timing models cover the functional mode only.
* No metal-only change has been made on the layouts of releases 3.0 to
  3.2. The way of section 11 has been taken once, by release 2.1 on the
  layout of release 2.0.
* The kit's extra DRC rules found 0 violations on the rectangle's GDS of
  ``signoff-14`` (``drc-extra-10``, 9,632 s) and on the L-shaped GDS of
  ``signoff-14``, before ``net7416`` was routed again (``drc-extra-9``,
  9,469 s), and on the final L-shaped GDS, with ``net7416`` routed again
  (``drc-extra-11``, 0 violations, 10,327 s), whose DEF equals that of
  ``signoff-15``.
* In the testbench every write of ``WAKE`` took effect on ``clk`` edge 4
  at both clocks. Edge 5, which the interface allows when the
  synchronizer resolves late, was never seen, since a simulation without
  delays cannot show it (run record Write latency of WAKE in clk edges).

9.4 Wake outputs at 110 MHz
---------------------------

At 9.09 ns the wake pins of ``kws_chip`` miss their budget of 4 ns
before the next ``clk`` edge by 0.541 ns at the slow corner (0.609 ns
with the grounded fill) in ``signoff-15``. The layout before the reroute
of ``net7416`` gave the same figure in the fill timing of ``signoff-14``
and in the class report of the specification, section 14.1. The budget
leaves 9.09 - 4 - 0.3 = 4.79 ns from the ``clk`` pin, the 16 mA pad
takes 3.57 ns into 5 pF and the ``clk`` input 0.52 ns, and the rest
cannot cover the way from the south-west ``clk`` pad to the north wake
pads (specification, section 14.2). No pad of the kit is faster into
5 pF. The miss is listed in ``signoff/pending`` for ``kws_chip_110``. At
110 MHz the wake pins are therefore valid about 3.46 ns before the next
edge. A board that needs the full 4 ns runs ``clk`` at 100 MHz, where
the same pins keep +0.369 ns (+0.301 ns with the fill).

10 Releases
===========

Every release of the chip is listed below with its die, the codes that
tell it apart (interface, section 6.1), the commit it is built from and
its chain list for test. A tester reads the IDCODE first and loads the
chain list of that die and release (interface, section 8.2). The chain
lists of the earlier releases stand in the commits that hold them.

.. table:: Releases

   =======  =================  ============  ==============  ===========  ============================  ======================================
   Release  Die                ``REVISION``  IDCODE          Built from   Chain list                    Change
   =======  =================  ============  ==============  ===========  ============================  ======================================
   1.0      ``kws_chip``       ``0x01``      ``0x14B57001``  ``21a93b5``  In commit ``21a93b5``         First release
   1.1      ``kws_chip``       ``0x01``      ``0x14B57001``  ``da8480e``  In commit ``da8480e``         Clock gates, idle power from 32.7 to
                                                                                                        2.7 mW
   1.2      ``kws_chip``       ``0x02``      ``0x24B57001``  ``4ed252d``  In commit ``4ed252d``         Wake confirmation (``WAKE_CONFIRM``),
                                                                                                        an all-layer ECO on the layout of 1.1
   2.0      ``kws_chip``       ``0x03``      ``0x34B57001``  ``da76aea``  In commit ``9e1d167``         New layout from RTL with the function
                                                                                                        of 1.2, spare cells and
                                                                                                        metal-programmable constants
   2.1      ``kws_chip``       ``0x04``      ``0x44B57001``  ``5050596``  In commit ``9e1d167``         Missed-wake flags (``WAKE_MISSED``),
                                                                                                        a metal-only change of 2.0
   3.0      ``kws_chip``       ``0x05``      ``0x54B57001``  ``1bbed18``  In commit ``598e847``         New layout from RTL with the function
                                                                                                        of 2.1, ``SPARE`` at ``0x0F``, spare
                                                                                                        gates open during a clear
   3.0      ``kws_chip_rect``  ``0x05``      ``0x54B58001``  ``1bbed18``  In commit ``a53bc60``         Rectangular derivative die of 3.0,
                                                                                                        part number ``0x4B58``
   3.1      ``kws_chip``       ``0x05``      ``0x54B57001``  ``f65a7d7``  In commit ``11910de``         New layout of 3.0's function for
                                                                                                        100 and 110 MHz, the same codes
   3.2      ``kws_chip``       ``0x06``      ``0x64B57001``  ``3cf9419``  ``doc/scan_chains.rst``       A waiting frame runs after a
                                                                                                        requested clear. New layout for 100
                                                                                                        and 110 MHz
   3.2      ``kws_chip_rect``  ``0x06``      ``0x64B58001``  ``0e7a30f``  ``doc/scan_chains_rect.rst``  The function of ``kws_chip`` 3.2,
                                                                                                        new layout
   =======  =================  ============  ==============  ===========  ============================  ======================================

Releases 1.0 and 1.1 read the same codes and differ only in their clock
gates and power. The L-shaped layouts of releases 3.0 and 3.1 read the
same codes too, because their function is the same, but their chains
differ in order. Release 3.1 replaces the L-shaped layout of release
3.0, and a die of that layout must be tested with the chain list of its
own commit.

Release 3.2 changes the function of both dies. A frame that waits when a
``CONTROL.CLEAR`` request is registered now always runs after the clear.
In earlier releases such a frame could start in the cycle after the
request and run ahead of the clear, so a host must not set ``CLEAR`` on
those releases while frames are pending (interface, section 6.1). Both
dies of release 3.2 are new layouts, with chain orders of their own, and
read ``REVISION`` ``0x06`` and IDCODE version ``0x6``, so software and
the tester can tell them from every earlier release. The chain list of
``kws_chip`` was generated from the layout of ``signoff-14``. The
reroute of ``net7416`` changes no cell, and the flow of ``signoff-15``
wrote the same chains, flops and places.

From release 2.0 on every bit of ``REVISION``, of the IDCODE version
and manufacturer field and of the spare read bits comes from a revision
cell, so a metal-only release reads new codes as well.
The spare read bits are those of ``SPARE`` at ``0x0E`` in release 2.0,
bits 7 to 4 of ``WAKE_MISSED`` in release 2.1, and ``SPARE`` at ``0x0F``
from release 3.0 (interface, section 6). ``SPARE`` reads 0 and ignores
writes in release 2.0 and from release 3.0. The part number of the
IDCODE is set when the die is synthesized, and it tells the two dies of
a release apart (interface, section 8.3).

Release 3.2 of ``kws_chip`` is built from commit ``3cf9419`` in
``signoff-15``, and that of ``kws_chip_rect`` from commit ``0e7a30f`` in
the clean run ``signoff-14`` (section 1). Between the two commits only
the documents and the flow step that routes a split net again changed,
and that step leaves the rectangle's layout as it is. Release 3.1 is
built from commit ``f65a7d7`` in the clean run ``signoff-13``. Release
3.0 of both dies is built from commit ``1bbed18`` in the clean run
``signoff-11``, where ``make signoff`` builds both dies, each with its
own sign-off configuration. Releases 2.1 and 2.0 are built from commits
``5050596`` and ``da76aea`` with ``make signoff`` there. ``make
signoff`` of commit ``5050596`` rebuilds release 2.0, checks its final
DEF against ``eco/base.sha256`` and runs the change on it, so the base
layers of release 2.1 are those of release 2.0 and a wafer of 2.0 base
layers takes the 2.1 metal masks. The chain positions of release 2.1 are
those of release 2.0, so the chain lists differ only in the four flops
of ``WAKE_MISSED``, which reset to 0 and capture their next state.
Release 3.0 is a new layout, and its chains are stitched again on each
die: 7,252 scan flops in four chains of 907 and four of 906.

The figures of both dies of release 3.0 that can differ from those of
release 2.1 are listed below. Those of release 2.1 are its figures in
``signoff-10``.

.. table:: Release 3.0 against release 2.1

   ==============================  ==============================  ==============================  =======================
   Item                            Release 2.1 (``signoff-10``)    ``kws_chip`` (``signoff-11``)   ``kws_chip_rect``
                                                                                                   (``signoff-11``)
   ==============================  ==============================  ==============================  =======================
   Die                             3312 x 2952 um                  3312 x 2952 um                  3312 x 2710 um
   Standard-cell area              845,322 um2                     840,328 um2                     843,041 um2
   Scan flops                      7,248 in eight chains of        7,252 in four chains of         7,252 in four chains of
                                   906                             907 and four of 906             907 and four of 906
   Spare cells in use              30 of the 550 and 2 clock       None                            None
                                   gates, and 10 revision
                                   buffers
   Core power, idle                2.752 mW                        2.662 mW                        2.912 mW
   Clock tree at idle              1.866 mW                        1.776 mW                        2.024 mW
   Core power, average             2.780 mW                        2.688 mW                        2.939 mW
   Dense traffic                   27.532 mW                       27.162 mW                       27.496 mW
   Memory test                     65.410 mW                       65.128 mW                       65.597 mW
   IR drop, memory test at 1.25 x  0.647% ``VDD``                  0.614% ``VDD``                  0.592% ``VDD``
   ``clk`` insertion, skew         2.778 ns, 0.228 ns              2.710 ns, 0.207 ns              2.782 ns, 0.228 ns
   Worst setup, hold               +0.167 ns, +0.114 ns            +0.182 ns, +0.115 ns            +0.400 ns, +0.117 ns
   Worst setup with fill           +0.034 ns                       +0.115 ns                       +0.189 ns
   ==============================  ==============================  ==============================  =======================

The figures of release 2.0 that differ from those of release 1.2 are
listed below. Those of release 1.2 are its figures in ``signoff-8``,
which gave the figures of ``signoff-7`` (run record ECO 1 of release
1.2, section 5).

.. table:: Release 2.0 against release 1.2

   ==============================  ===============================  ==========================================
   Item                            Release 1.2 (``signoff-8``)      Release 2.0 (``signoff-9``)
   ==============================  ===============================  ==========================================
   Standard cells                  48,505 (829,194 um2)             49,125 (845,322 um2)
   Instances                       200,906                          200,667
   Utilization, final layout       53.94%                           54.26%, 54.02% without the spare groups
   Scan flops                      7,148 in chains of 893 and 894   7,248 in eight chains of 906, each ending
                                                                    with its 12 or 13 spare flops
   Spare set                       None                             25 groups of 22 spare cells with their
                                                                    clock gates and ties (750 cells), the
                                                                    root gate with its tie and 5 delay cells:
                                                                    757 cells
   Revision cells                  None                             31 bits of three cells each (93 cells)
   Hold cells                      1.76% of the cell area           1.46% (1,227 cells)
   Core power, idle                2.715 mW                         2.752 mW
   Core power, average             2.742 mW                         2.779 mW
   Dense traffic                   27.22 mW                         27.34 mW
   Memory test                     64.86 mW                         65.41 mW
   IR drop, memory test at 1.25 x  0.619% ``VDD``                   0.647% ``VDD``
   IR drop, sign-off               0.489% ``VDD``                   0.512% ``VDD``
   ``clk`` insertion, skew         2.880 ns, 0.220 ns               2.778 ns, 0.228 ns
   Wake registers' branch          0.967 ns                         0.943 ns
   ``clk`` to ``wake[0]``          4.994 ns at 5 pF, slow model     5.070 ns
   Worst setup, hold               +0.243 ns, +0.113 ns             +0.167 ns, +0.114 ns
   Worst setup with fill           +0.128 ns                        +0.034 ns
   ==============================  ===============================  ==========================================

The power judgement of ``signoff-9`` held the four power figures
within 2% of release 1.2's, and they came out 1.4% (idle), 1.3%
(average), 0.4% (dense traffic) and 0.8% (memory test) higher. The
clock tree of release 2.0 moves the delay cells that the builder puts in
front of a clock gate behind it, where they switch only while the gate
is open (specification, section 10). In ``signoff-9`` it moved 9 cells
behind 6 gates.

The figures of release 2.1 that can differ from those of release 2.0
are listed below, from ``signoff-10``, the whole ``make signoff`` of
commit ``5050596``, in which release 2.0 was rebuilt to the same final
DEF as in ``signoff-9``.

.. table:: Release 2.1 against release 2.0

   ==============================  ===============================  ==========================================
   Item                            Release 2.0 (``signoff-9``)      Release 2.1 (``signoff-10``)
   ==============================  ===============================  ==========================================
   Cells added, removed, moved     --                               0, 0, 0 and 0 resized
   Spare cells in use              None                             30 of the 550 and 2 clock gates, and 10
                                                                    revision buffers (section 11)
   Nets routed again               --                               93, 26 of them new, 2 metal jumpers
   Scan flops                      7,248 in eight chains of 906     The same places; 4 spare flops hold
                                                                    ``WAKE_MISSED``, reset to 0
   Core power, idle                2.752 mW                         2.752 mW, spare cells in use 0.0015 mW
   Core power, average             2.779 mW                         2.780 mW
   Dense traffic                   27.34 mW                         27.53 mW
   Memory test                     65.41 mW                         65.41 mW
   IR drop, memory test at 1.25 x  0.647% ``VDD``                   0.647% ``VDD``
   ``clk`` insertion, skew         2.778 ns, 0.228 ns               2.778 ns, 0.228 ns
   ``clk`` to ``wake[0]``          5.070 ns                         5.070 ns
   Worst setup with fill           +0.034 ns                        +0.034 ns
   ==============================  ===============================  ==========================================

The dense-traffic figure rose 0.7%, within the 2% that
``make eco-power-targets`` of commit ``5050596`` held against release
2.0. In release 2.1 the root gate of the spare clock branch opened for
every SPI bus request, and the host writes the features of the next
frames during the dense scenario, so the branch's buffers switched in
those cycles (run record Release 2.1).

11 Metal-only changes
=====================

Both dies of release 3.2, as those of releases 3.0 and 3.1, are bases
for a functional change made in the metal layers alone, on the routed
database of the die. Release 2.1 was the first such change, on release
2.0 (specification, section 13.7). The specification, section 13, gives
the spare-cell set, its grid, the wiring that such a change alters and
its checks, and its section 9.5 places the groups of ``kws_chip_rect``.
The change uses the spare cells nearest to the logic it changes, touches
Metal1 to Metal5 and the vias between them, and repairs antennas with
metal jumpers.

A new register bit takes the spare register ``SPARE`` at ``0x0F``. Its
8 read bits come from revision cells, and a change feeds a bit from its
new logic instead of its tie. Its write strobe ``spare_write`` is kept
for such a change and feeds the gates of a new flop's data. Every spare flop of
every group can take a function. The spare gates open while the
memories are cleared (``spare_clock_run``), so every spare flop is
clocked in ``func`` for timing analysis, and the scan input of each
spare flop comes from a flop that is clocked there. A used spare flop
keeps its place on its chain, so the chain list stays valid, but test
patterns must be generated again. A spare flop in functional use needs
the root gate of the spare branch open, which costs about 0.4 mW at the
use rate (specification, section 13.4).

The spare and revision cells of each die are listed, with master, group,
place, orientation and the net on each input pin, in its own list
Neman-KWS spare and revision cells, generated from its final layout.
The files and settings for such a change are listed below.

.. table:: Files and settings for a metal-only change

   ================================  =================================================================
   File or setting                   Use
   ================================  =================================================================
   ``doc/spare_cells.rst``           Every spare cell and revision cell of the final layout of
                                     ``kws_chip``, with master, group, place, orientation and the
                                     net on each input pin. ``make doc-spares`` generates it from
                                     the final DEF
   ``doc/spare_cells_rect.rst``      The same for ``kws_chip_rect``, generated by ``make
                                     DIE=kws_chip_rect doc-spares``
   ``spare_cells_used``              Setting of ``flow/settings.tcl``: the spare cells that the
                                     change takes into use. The floorplan check still holds their
                                     place and master but leaves their wiring to the change, and the
                                     clock report counts such flops with the registers
   ``revision_bits_used``            Setting of ``flow/settings.tcl``: the revision-cell buffers
                                     that the change feeds from its own logic instead of their ties,
                                     such as a read bit of ``SPARE``
   ``spare_nets``                    Setting of ``flow/settings.tcl``: the nets kept for a change,
                                     the spare register's write strobe
                                     ``u_core.u_host_regs.spare_write``
   ``revision_codes``                Setting of ``flow/settings.tcl``: instance, width and value of
                                     each code (``REVISION`` ``0x06``, IDCODE version ``0x6``,
                                     manufacturer field ``0x000``, ``SPARE`` read bits ``0x00``).
                                     The change enters its new values, and the floorplan check holds
                                     every revision cell to them
   ``flow/settings_rect.tcl``        Settings of ``kws_chip_rect``, read over those of
                                     ``flow/settings.tcl``
   ``flow/eco_route.tcl``            Procedures for a script on the routed database. ``eco_begin``
                                     records every net's pins and every cell and starts the
                                     incremental global route. ``eco_route`` takes the wires off the
                                     nets whose pins changed and routes them again on Metal1 to
                                     Metal5, with antennas repaired by jumpers when no diode is
                                     given. ``eco_write_record`` writes the cells added, removed and
                                     rewired and the changed nets
   ``flow/eco_report.py``            Compares the start and final DEFs: cells added, removed, moved
                                     and resized, nets rerouted as the sign-off command counts them,
                                     and the clock nets rerouted. It fails on a moved start cell and
                                     on any figure above its bound
   ``flow/eco_frozen.py``            Writes the except list of the ``frozen`` table of the change's
                                     sign-off configuration from the record, or checks it
   ``flow/eco.mk``                   ``make eco-report``, ``eco-report-test``, ``eco-frozen`` and
                                     ``eco-frozen-check`` on the DEFs, record, bounds and
                                     configuration given in ``ECO_START_DEF``, ``ECO_FINAL_DEF``,
                                     ``ECO_RECORD``, ``ECO_BOUNDS``, ``ECO_CONFIG`` and ``ECO_FROZEN``
   ================================  =================================================================

A metal-only change gives ``--max-added 0`` in ``ECO_BOUNDS``, since
every cell it uses already stands in the base layers. ``make
eco-report-test`` shows that the report fails once its bounds stand
one below its own figures. The change needs a sign-off configuration
of its own with a ``frozen`` table, which the sign-off configurations of
release 3.2 do not have. Release 2.1 used them all, with its stage
``flow/eco2.tcl``, its settings ``flow/settings_eco2.tcl`` (which the
flow read over its own where ``FLOW_ECO_SETTINGS`` named them), its make
include ``flow/eco2.mk``, its configuration ``signoff/kws_chip_eco2.toml``
and the patches of its RTL, model and bench in ``eco/``. These stand in
commit ``5050596`` and have not been in the sources since release 3.0. The
list of its spare and revision cells, with the cells in use marked, and
its chain list stand in commit ``9e1d167``.
