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

This datasheet describes release 2.0, built from commit ``da76aea``.
Release 2.0 is a new layout from RTL with the function of release 1.2,
which added the wake confirmation (interface, section 7.3). Its layout
also carries a set of spare cells and metal-programmable constants, so
that a later functional change can be made in the metal layers alone
(section 11). Its pins, pads, supplies, board loads and outline are
those of releases 1.1 and 1.2. Section 10 lists every release and gives
what release 2.0 changes against release 1.2.

The chip is **not signed off**. The last whole sign-off run is
``signoff-9`` (run record Release 2.0). It rebuilt the chip from a clean
checkout of commit ``da76aea`` with ``make signoff``. All 31 own steps
passed, and the sign-off command passed 28 checks and left
``electrical`` open on the MISO pad load (section 9.1). Every figure of
this datasheet comes from that run unless the text names another. The
main figures are listed below.

.. table:: Device summary

   ======================  ===============================================  ================================
   Item                    Value                                            Source
   ======================  ===============================================  ================================
   Top cell                ``kws_chip``, one flat level                     Layout of ``signoff-9``
   Die                     3312 x 2952 um (9.777 mm2), seal ring included   ``signoff-9`` figure
                                                                            ``die_area_um2``
   Instances               200,667: 49,125 standard cells (845,322 um2),    Netlist read-back of
                           11 SRAM macros (1,897,330 um2), and the fill     ``make views`` and the
                           cells of the core and the pad ring               flow's final report, both
                                                                            in ``signoff-9``
   Spare and revision      25 spare groups with their clock branch (757     Power groups of
   cells                   cells), 31 revision bits (93 cells)              ``make power-use``
   Codes                   ``REVISION`` ``0x03``, IDCODE ``0x34B57001``     Interface, section 6.1, and the
                                                                            floorplan check of the final
                                                                            layout
   Pads                    56: 33 signal, 23 supply, 70 x 70 um bond pads   Section 2, generated
   Core supply             1.2 V, timed from 1.08 to 1.32 V                 Corners of
                                                                            ``signoff/kws_chip.toml``
   I/O supply              3.3 V, timed from 3.0 to 3.6 V                   I/O Liberty files of those
                                                                            corners
   Temperature             -40 to 125 C                                     Same corners
   Core clock              100 MHz (``clk``, 10 ns)                         Specification, section 5
   Core power              2.75 mW idle, 2.78 mW at 400 frames a second,    Section 6, ``make power``
                           up to 65.4 mW in the memory test                 and ``make power-use`` of
                                                                            ``signoff-9``
   ======================  ===============================================  ================================

.. include:: pinout.rst

3 Supplies
==========

The chip has two supply pairs. The core pair feeds the logic and the
SRAM macros through a ring on TopMetal1 and TopMetal2 around the core.
The I/O pair feeds the output drivers and input receivers of the pad
ring. The pads of each net are joined by the pad ring's own rails, which
the pad cells form by abutment. The supply pads are listed below.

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
``VDD`` and all six ``VSS`` pads as ideal sources at the points where
each pad meets its connection to the core ring. A package that leaves
one out lies outside that analysis.

Signal pins swing between ``IOVSS`` and ``IOVDD``. The timing of
``signoff-9`` read the kit's I/O Liberty at 3.0 V (slow), 3.3 V
(typical) and 3.6 V (fast).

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
   ``clk``       10 ns (100 MHz); 40 ns in  Runs in functional use and in the memory test. The
                 scan shift and capture     tester runs it at 25 MHz for scan
   ``spi_sck``   40 ns at least (25 MHz)    SPI mode 0: idles low, data change on the falling
                                            edge. Runs only while ``spi_cs_n`` is low. In scan
                                            shift and capture it runs in phase with ``clk``
   ``jtag_tck``  100 ns at least (10 MHz)   Test clock of the TAP
   ============  =========================  ======================================================

Timing assumed a 50% duty cycle on every clock, and 0.3 ns of setup and
0.05 ns of hold uncertainty. Board clock jitter has to fit inside that
uncertainty. ``clk`` enters at the south-west corner (pad 11), and its
tree reaches the registers 2.778 ns after the pad on average at the slow
corner, with 0.228 ns of skew (clock-tree check of the flow in
``signoff-9``). The 100 spare flops take ``clk`` through a branch of
their own, behind a root gate beside the pad that ``test_mode`` opens
(specification, section 13.3). In scan shift they are clocked 2.689 ns
after the pad on average at the slow corner. In functional use and in
the memory test no spare flop is clocked.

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
drivers and loads below (``constraints/ports.tcl`` and
``signoff/kws_chip.limits.toml``). Every input was driven by the kit's
``sg13g2_buf_4`` cell, which gives edges of about 0.3 ns at the pad
(0.31 to 0.32 ns on ``spi_sck`` in the slow timing reports of
``signoff-9``). Slack is the worst over the four modes at the slow
corner (1.08 V, 125 C) in the sessions without fill of ``make
fill-timing`` in ``signoff-9``, which time the extracted layout with
sign-off's constraints, propagated clocks and on-chip variation. The
scan pins are taken in shift and capture, where their budget applies.

.. table:: Pin budgets, loads and slack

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

The wake pins have the least margin of the chip, and with the metal
fill counted as grounded wires their slack falls to 0.034 ns (section
9.2). The two falling-edge flops of the MISO output take ``scan_en`` on
a branch of their own, which gives the capture path 3.67 ns where
release 1.0 had 0.15 ns.

6 Power
=======

The chip spends nearly all of its time waiting for the next frame, so
its power in use is set by its idle power. Idle power and the energy of
one frame come from ``make power-use`` of ``signoff-9``, and the power of
the three workloads of the IR-drop check from its ``make power``, on the
routed database that sign-off checked. Each workload is simulated on the
routed netlist without cell delays, so glitch power is left out, and its
power is taken at the typical corner (1.2 V, 25 C). The figures are
those of the core supply ``VDD``. The current that the pads draw from
``IOVDD`` to switch the board loads is not included. The methods are
those of the run records Power at the use rate, release 1.0, and Power
of release 1.1.

Power in use is listed below.

.. table:: Core power at idle and in use

   =======================  ===============================================  =========  ===========
   Figure                   Conditions                                       Power      Energy
   =======================  ===============================================  =========  ===========
   Idle                     Set-up done, ``RUN`` = 1, no frame pending,      2.75 mW    --
                            ``spi_cs_n`` high, 20 us
   One frame of each of     Events scenario, from the commit to the end of   17.52 mW   319.3 nJ
   the four streams         the wake decision with its SPI polls, 18.22 us
   Same                     Dense scenario, from the first staging write,    20.44 mW   4,369.9 nJ
                            213.74 us
   Average in use           Four streams at 100 frames a second of the       2.78 mW    --
                            events scenario: idle power plus 100 times a
                            second the first window's energy above idle
   =======================  ===============================================  =========  ===========

Idle power was 32.69 mW in release 1.0, and the average 32.71 mW (run
record Power at the use rate, release 1.0, and the baseline of ``make
power-targets``). At idle the clock tree takes
1.87 mW: the trunk from the ``clk`` pad to the 34 clock gates, the
branches of the free-running registers and the SRAM clock pins. The
registers take 0.82 mW. The spare set, 757 cells, takes 0.0016 mW, most
of it at the clock pin of the spare branch's root gate, which stays
closed in functional use. The 93 revision cells take 0.00001 mW.

The power of the three workloads of the IR-drop check is listed below.

.. table:: Core power and static IR drop by workload

   =======================  =================================  =========  ========  ===========  ===============
   Workload                 Activity window                    ``clk``    Power     VDD current  Drop VDD / VSS
                                                                                    at 1.2 V     at 1.25 x
   =======================  =================================  =========  ========  ===========  ===============
   Dense traffic, four      20 us after the fourth commit      10 ns      27.3 mW   22.8 mA      0.316 / 0.359 %
   streams
   Memory test, all 11      20 us from 40 us after its start   10 ns      65.4 mW   54.5 mA      0.647 / 0.590 %
   macros
   Scan shift, 8 chains     200 shift cycles                   40 ns      14.6 mW   12.1 mA      0.198 / 0.177 %
   =======================  =================================  =========  ========  ===========  ===============

The current is the power divided by 1.2 V. The drop is the static drop
at 1.25 times the workload's current, with the six ``VDD`` and six
``VSS`` pads as ideal sources, against a limit of 2% of 1.2 V on each
rail. The memory test is the heaviest workload. In scan shift
``scan_en`` opens every functional clock gate and ``test_mode`` the
spare gates, so every flop shifts.

Sign-off measures the memory-test run of its own bench over the test
itself, from 38,360 to 140,400 ns of the bench run. In ``signoff-9`` it
gives 65.94 mW at the typical corner, and a static drop of 0.512%
(6.15 mV) on ``VDD`` and 0.474% (5.68 mV) on ``VSS`` at that current,
against its limit of 1.6% (2% at 1.25 times the current). The leakage of
the chip is 0.015 mW in the same run.

7 Hand-off views
================

``make views`` builds the hand-off views into ``build/views`` from the
final database of ``make flow-final`` and the GDS of ``make gds``. It
reads each view back once, in a fresh session of the tool that would
use it, and fails if any read-back fails. The files and their read-back
in ``signoff-9`` are listed below. Paths are relative to
``build/views``.

.. table:: Hand-off views of make views

   ===============================  ==========================================  ==============================================
   File                             Content                                     Read-back in ``signoff-9`` (all passed)
   ===============================  ==========================================  ==============================================
   ``kws_chip.gds``                 The whole chip as ``make gds`` streams it,  KLayout: one top cell ``kws_chip``, box (0, 0)
                                    with the kit's cells merged, the seal       to (3312, 2952) um as in the LEF, 405 cells,
                                    ring and the metal fill                     57 layers, 24 seal-ring shapes, fill on every
                                                                                metal
   ``kws_chip.lef``                 Abstract of the chip: outline, 37 pins      Read with each Liberty model below. Its pins
                                    (33 signal and the four supplies) and       and the model's ports must be equal
                                    blockages
   ``lib/kws_chip_slow.lib``        Timing at the pins at 1.08 V, 125 C, in     Timed as a macro under a wrapper top.
                                    the functional mode                         ``clk`` to ``wake[0]`` at 5 pF 5.070 ns
                                                                                (flat 5.065), least ``clk`` period 9.22 ns
   ``lib/kws_chip_typ.lib``         The same at 1.2 V, 25 C                     3.130 ns (flat 3.127), least period 5.74 ns
   ``lib/kws_chip_fast.lib``        The same at 1.32 V, -40 C                   2.211 ns (flat 2.210), least period 3.76 ns
   ``kws_chip.v``                   Final netlist without supply connections,   Linked on the kit's LEF and slow Liberty:
                                    every instance included                     200,667 instances as in the DEF, 49,431 nets,
                                                                                33 ports. The 314 without Liberty are pad
                                                                                fillers, corners and bond pads
   ``kws_chip.pg.v``                The same netlist with the supply            Linked on the kit's LEF: 200,667 instances,
                                    connections of every instance, for LVS      37 ports, all 401,861 supply pins on
                                    and power-aware use                         ``VDD``, ``VSS``, ``IOVDD`` or ``IOVSS``
   ``spef/kws_chip.nom.spef``       Extracted wires of the final layout with    Read onto ``kws_chip.v`` without a warning:
                                    the kit's one rule set (nominal)            49,171 nets, 709 drivers without wires, 451
                                                                                of them outputs without a net
   ``sdc/kws_chip.func.sdc``,       Constraints of each mode after the clock    Read on ``kws_chip.v``, every name found and
   ``bist``, ``shift``,             tree, with propagated clocks and the        every clock propagated. ``clk`` is 10 ns in
   ``capture`` (same pattern)       board drivers and loads of section 5        ``func`` and ``bist``, 40 ns in ``shift`` and
                                                                                ``capture``
   ===============================  ==========================================  ==============================================

Each Liberty model is written in a session that loads only its own
corner, from the functional constraints and the SPEF with its
capacitance spread by 1.12, 1.00 and 0.88. The read-back times it with
propagated clocks and the constraints' 5% derates, and the arrival at
``wake[0]`` and the least period of each clock must match the flat
design within 0.5% or 10 ps. Of the 709 drivers without wires, 451 are
outputs without a net: the 450 outputs of the spare logic and one
repair buffer without loads (``rebuffer5``). The other 258 drive nets
that have no routed wire: unused outputs, most of them on the second
port of the dual-port SRAMs, the unused tie of each revision cell, and
the pads, whose nets to their abutting bond pads have no wire. ``make
views-test`` showed in ``signoff-9`` that the read-back fails on each of
eleven bad views, and names the reason.

The read-back of each SDC also reads the mode's own constraints on the
same netlist, and the two must give the same clocks,
the same ports and macro pins under case analysis, the same check_setup
lists and the same worst slack and TNS. The timer counts the inputs that a
``set_max_delay`` bounds in place of an input delay as missing one, and
the endpoints timed by that bound alone as unconstrained. The read-back
accepts these only where the bound is found, and names them in its
result. Ports held by case analysis need no input delay, and the data
pins of the spare flops, which have no clock in ``func`` and ``bist``,
are accepted as unconstrained as well. The run record Hand-off SDC
read-back gives the cause. In ``signoff-9`` the written SDC of every
mode matched its source and named the ports and endpoints below.

.. table:: Inputs and endpoints timed by a bound

   ========================  ==============================================  =========================================
   Modes                     Inputs without input delay                      Endpoints timed by the bound alone
   ========================  ==============================================  =========================================
   ``func``, ``bist``        ``jtag_trst_n``, ``rst_n``, ``scan_in[0:7]``    ``SCD`` of the eight scan-chain heads
   ``shift``, ``capture``    ``jtag_trst_n``, ``rst_n``                      none
   ========================  ==============================================  =========================================

An integrator must take the following into account. The run record
First hand-off views, section 4, gives the detail, and the models of
``signoff-9`` still carry the ``voltage_map`` and the ``spi_cs_n`` arcs
described below.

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
* The fill is in the GDS only. Its coupling to the signal wires is in
  neither the SPEF nor the timing models (section 9.2).

8 Package and board
===================

The package bonds 56 pads at the bond-pad centres of section 2. By the
generated table of section 2.2, the smallest bond-pad pitch is 90 um, on
the south side, and every bond pad stands 70 um inside the die edge,
where the seal ring lies. Pad 1 is the northmost pad of the west side.

On the board, keep each output within the load of section 5. Inputs
were timed with edges of about 0.3 ns at the pad, and slower edges add
delay in the input pads that the timing does not cover. ``spi_miso`` is
at high impedance while ``spi_cs_n`` is high, so it may share the host's
MISO line with other SPI targets.

9 Misses and open checks
========================

9.1 MISO pad load
-----------------

The ``electrical`` check of ``signoff-9`` fails on ``u_pad_spi_miso/pad``
in every mode and corner, and the miss is listed in ``signoff/pending``.
The run record Electrical check on the MISO pad gives the detail, and
its figures are listed below.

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
                                        6.17 ns), in the timing of section 5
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
10 pF the chip still meets the 15 ns budget by 6.2 ns, but the delay of
its pad is extended 0.25 pF beyond the kit's tables.

9.2 Metal fill and antenna
--------------------------

``make signoff`` times the layout with its metal fill and runs the kit's
antenna deck in its stricter form on the final GDS. The fill keeps 2 um
from every clock wire on its metal and 0.5 um from its outline on the
metals above and below. It is read back from the GDS and added as
grounded wires, which gives each net the most capacitance the fill can
add. Every mode is timed at the slow and fast corners, with and without
fill. The methods are those of the run records Fill in timing and strict
antenna deck, and Fill kept off the clock nets, and the results of
``signoff-9`` are listed below.

.. table:: Fill timing and antenna deck in signoff-9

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

Every slack with fill is positive, so the check passes. The wake
outputs keep the least margin with fill and lose 0.133 ns to it. Their
margin with fill is the smallest of any release so far: release 1.1 kept
0.129 ns (``signoff-6``) and release 1.2 0.128 ns (``signoff-7``). The
clock nets that gain the most are leaves of the spare branch, by up to
39 fF. In release 1.0, whose fill came up to the clock wires, the clock
nets gained 21.5% of capacitance from the fill and the wake outputs kept
0.039 ns (run record Fill kept off the clock nets).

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
* No metal-only change has been made on the layout of release 2.0, so
  the way of section 11 is untried on it.

10 Releases
===========

Every release of the chip is listed below with the codes that tell it
apart (interface, section 6.1), the commit it is built from and its
chain list for test. A tester reads the IDCODE first and loads the
chain list of that release. The chain lists of the earlier releases
stand in their own commits.

.. table:: Releases

   =======  ==============  ==============  ===========  ============================  ======================================
   Release  ``REVISION``    IDCODE          Built from   Chain list                    Change
   =======  ==============  ==============  ===========  ============================  ======================================
   1.0      ``0x01``        ``0x14B57001``  ``21a93b5``  In commit ``21a93b5``         First release
   1.1      ``0x01``        ``0x14B57001``  ``da8480e``  In commit ``da8480e``         Clock gates, idle power from 32.7 to
                                                                                       2.7 mW
   1.2      ``0x02``        ``0x24B57001``  ``4ed252d``  In commit ``4ed252d``         Wake confirmation (``WAKE_CONFIRM``),
                                                                                       an all-layer ECO on the layout of 1.1
   2.0      ``0x03``        ``0x34B57001``  ``da76aea``  ``doc/scan_chains.rst``       New layout from RTL with the function
                                                                                       of 1.2, spare cells and
                                                                                       metal-programmable constants
   2.1      ``0x04``        ``0x44B57001``  ``5050596``  ``doc/scan_chains_eco2.rst``  Missed-wake flags (``WAKE_MISSED``),
                                                                                       a metal-only change of 2.0
   =======  ==============  ==============  ===========  ============================  ======================================

Releases 1.0 and 1.1 read the same codes and differ only in their clock
gates and power. From release 2.0 on every bit of ``REVISION``, of the
IDCODE version and manufacturer field and of ``SPARE`` at ``0x0E`` comes
from a revision cell, so a metal-only release reads new codes as well.
``SPARE`` reads 0 and ignores writes in release 2.0. Release 2.1 is
built by ``make signoff`` of its commit, which rebuilds release 2.0,
checks its final DEF against ``eco/base.sha256`` and runs the change on
it, so its base layers are those of release 2.0 and a wafer of 2.0 base
layers takes the 2.1 metal masks. Its chain positions are those of
release 2.0, so the chain lists differ only in the four flops of
``WAKE_MISSED``, which reset to 0 and capture their next state.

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

``make power-previous`` of ``signoff-9`` holds the four power figures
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
``make eco-power-targets`` holds against release 2.0. The root gate of
the spare clock branch opens for every SPI bus request, and the host
writes the features of the next frames during the dense scenario, so
the branch's buffers switch in those cycles (run record Release 2.1).

11 Metal-only changes
=====================

Release 2.0 is the base for a functional change made in the metal
layers alone, on its routed database. Release 2.1 is the first such
change (specification, section 13.7). The specification, section 13,
gives the spare-cell set, its grid, the wiring that such a change
alters and its checks. The change uses the spare cells nearest to the
logic it changes, touches Metal1 to Metal5 and the vias between them,
and repairs antennas with metal jumpers. A used spare flop keeps its
place on its chain, so the chain list stays valid, but test patterns
must be generated again. A spare flop in functional use needs the root
gate of the spare branch open, which costs about 0.4 mW at the use rate
(specification, section 13.4). The files and settings for such a change
are listed below.

.. table:: Files and settings for a metal-only change

   ===========================  =================================================================
   File or setting              Use
   ===========================  =================================================================
   ``doc/spare_cells.rst``      Every spare cell and revision cell of the final layout, with
                                master, group, place, orientation and the net on each input
                                pin. ``make doc-spares`` generates it from the final DEF
   ``spare_cells_used``         Setting of ``flow/settings.tcl``: the spare cells that the
                                change takes into use. The floorplan check still holds their
                                place and master but leaves their wiring to the change, and the
                                clock report counts such flops with the registers
   ``revision_codes``           Setting of ``flow/settings.tcl``: instance, width and value of
                                each code (``REVISION`` ``0x03``, IDCODE version ``0x3``,
                                manufacturer field ``0x000``, ``SPARE`` read bits ``0x00``).
                                The change enters its new values, and the floorplan check holds
                                every revision cell to them
   ``flow/eco_route.tcl``       Procedures for a script on the routed database. ``eco_begin``
                                records every net's pins and every cell and starts the
                                incremental global route. ``eco_route`` takes the wires off the
                                nets whose pins changed and routes them again on Metal1 to
                                Metal5, with antennas repaired by jumpers when no diode is
                                given. ``eco_write_record`` writes the cells added, removed and
                                rewired and the changed nets
   ``flow/eco_report.py``       Compares the start and final DEFs: cells added, removed, moved
                                and resized, nets rerouted as the sign-off command counts them,
                                and the clock nets rerouted. It fails on a moved start cell and
                                on any figure above its bound
   ``flow/eco_frozen.py``       Writes the except list of the ``frozen`` table of the change's
                                sign-off configuration from the record, or checks it
   ``flow/eco.mk``              ``make eco-report``, ``eco-report-test``, ``eco-frozen`` and
                                ``eco-frozen-check`` on the DEFs, record, bounds and
                                configuration given in ``ECO_START_DEF``, ``ECO_FINAL_DEF``,
                                ``ECO_RECORD``, ``ECO_BOUNDS``, ``ECO_CONFIG`` and ``ECO_FROZEN``
   ===========================  =================================================================

A metal-only change gives ``--max-added 0`` in ``ECO_BOUNDS``, since
every cell it uses already stands in the base layers. ``make
eco-report-test`` shows that the report fails once its bounds stand
one below its own figures. The change needs a sign-off configuration
of its own with a ``frozen`` table, which ``signoff/kws_chip.toml`` of
release 2.0 does not have. Release 2.1 uses them all, with its stage
``flow/eco2.tcl``, its settings ``flow/settings_eco2.tcl`` (which the
flow reads over its own where ``FLOW_ECO_SETTINGS`` names them), its make
include ``flow/eco2.mk``, its configuration ``signoff/kws_chip_eco2.toml``
and the patches of its RTL, model and bench in ``eco/``. Its spare and
revision cells are listed in ``doc/spare_cells_eco2.rst``, the cells in
use marked, and its chain list in ``doc/scan_chains_eco2.rst``.
