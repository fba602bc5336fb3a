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

The chip is **not signed off**. The last whole sign-off run is
``signoff-4`` in the run table (run record Clean rebuild and sign-off).
It rebuilt the chip from a clean checkout of commit ``21a93b5``, with
the flow's repairs holding a slew limit of 0.7 ns, passes 28 checks and
leaves ``electrical`` open on the MISO pad load (section 9.1). Every
figure of this datasheet comes from that run unless the text names
another. The main figures are listed below.

.. table:: Device summary

   ======================  ===============================================  ================================
   Item                    Value                                            Source
   ======================  ===============================================  ================================
   Top cell                ``kws_chip``, one flat level                     Layout of ``signoff-4``
   Die                     3312 x 2952 um (9.777 mm2), seal ring included   ``signoff-4`` figure
                                                                            ``die_area_um2``
   Instances               199,782: 46,576 standard cells (815,419 um2),    Netlist read-back of
                           11 SRAM macros (1,897,330 um2), and the fill     ``make views`` and figures
                           cells of the core and the pad ring               ``placed_cells``,
                                                                            ``cell_area_um2`` and
                                                                            ``macro_area_um2``, all in
                                                                            ``signoff-4``
   Pads                    56: 33 signal, 23 supply, 70 x 70 um bond pads   Section 2, generated
   Core supply             1.2 V, timed from 1.08 to 1.32 V                 Corners of
                                                                            ``signoff/kws_chip.toml``
   I/O supply              3.3 V, timed from 3.0 to 3.6 V                   I/O Liberty files of those
                                                                            corners
   Temperature             -40 to 125 C                                     Same corners
   Core clock              100 MHz (``clk``, 10 ns)                         Specification, section 5
   Core power              13.5 to 72.6 mW by workload                      Section 6, ``make ir`` of
                                                                            ``signoff-4``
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
``signoff-4`` read the kit's I/O Liberty at 3.0 V (slow), 3.3 V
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
tree reaches the registers 2.535 ns after the pad on average at the slow
corner (clock-tree check of the flow in ``signoff-4``).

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
(0.31 ns on ``spi_sck`` in the slow timing report of ``signoff-4``).
Slack is the worst over the four modes at the slow corner (1.08 V,
125 C) in the timing check of ``signoff-4``. The scan pins are taken in
shift and capture, where their budget applies.

.. table:: Pin budgets, loads and slack

   ==========================  ============  ==============================  ==========  =========
   Pins                        Pad cell      Budget                          Board load  Slack
   ==========================  ============  ==============================  ==========  =========
   ``spi_mosi``                In            Valid 18 ns after SCK falls     --          1.34 ns
   ``spi_cs_n``                In            Valid 18 ns after SCK falls;    --          37.4 ns
                                             lead and lag of 4.2                         (recovery)
   ``spi_miso``                TriOut16mA    Valid 15 ns after SCK falls     10 pF       6.59 ns
   ``jtag_tms``, ``jtag_tdi``  In            Valid 40 ns after TCK falls     --          8.62 ns
   ``jtag_tdo``                TriOut4mA     Valid 50 ns after TCK falls     5 pF        41.5 ns
   ``wake[3:0]``               Out16mA       Valid 4 ns before the next      5 pF        0.25 ns
                                             ``clk`` edge
   ``scan_in[7:0]``            In            Valid 16 ns after ``clk``       --          20.3 ns
                                             rises (shift, capture)
   ``scan_en``                 In            Same, timed in capture          --          0.15 ns
   ``scan_out[7:0]``           Out4mA        Valid 20 ns before the next     5 pF        10.6 ns
                                             ``clk`` edge (shift)
   ==========================  ============  ==============================  ==========  =========

Pad cell names drop the prefix ``sg13g2_IOPad``. The loads are the board
loads at the pin. The kit's I/O Liberty gives the tri-state pads a pin
capacitance of their own, which adds to the board load: 0.25 pF for
``spi_miso`` and 0.17 pF for ``jtag_tdo`` at the slow corner. The loads
lie above the pads' Liberty ``max_capacitance`` (0.66 to 2.2 pF at the
slow corner), so sign-off holds them to the range of the pads' delay
tables instead. A board load above the figure in the table is outside
the timing.

The ``scan_en`` path (to the scan enable of ``u_spi.read_enable``) is
also the worst setup path of the chip. The wake pins have the least
margin in functional use, and with the metal fill counted as grounded
wires their slack falls to 0.039 ns (section 9.2).

6 Power
=======

The power of the three workloads comes from the ``make ir`` step of
``signoff-4``, on the routed database that sign-off checked. The method
is that of the run record Power and IR drop on the final layout. Each
workload is simulated on the routed netlist without cell delays, so
glitch power is left out, and its power is taken at the typical corner
(1.2 V, 25 C). The figures are those of the core supply ``VDD``. The
current that the pads draw from ``IOVDD`` to switch the board loads is
not included. The results are listed below.

.. table:: Core power and static IR drop by workload

   =======================  =================================  =========  ========  ===========  ===============
   Workload                 Activity window                    ``clk``    Power     VDD current  Drop VDD / VSS
                                                                                    at 1.2 V     at 1.25 x
   =======================  =================================  =========  ========  ===========  ===============
   Dense traffic, four      20 us after the fourth commit      10 ns      48.0 mW   40.0 mA      0.503 / 0.504 %
   streams
   Memory test, all 11      20 us from 40 us after its start   10 ns      72.6 mW   60.5 mA      0.654 / 0.593 %
   macros
   Scan shift, 8 chains     200 shift cycles                   40 ns      13.5 mW   11.3 mA      0.190 / 0.180 %
   =======================  =================================  =========  ========  ===========  ===============

The current is the power divided by 1.2 V. The drop is the static drop
at 1.25 times the workload's current, with the six ``VDD`` and six
``VSS`` pads as ideal sources, against a limit of 2% of 1.2 V on each
rail. The memory test is the heaviest workload. At 1.25 times its
current the most loaded supply wire, a TopMetal2 strap of 5 um, carries
0.24 of its current-density limit.

Sign-off measures the memory-test run of its own bench over the test
itself, from 38,360 to 140,400 ns of the bench run. In ``signoff-4`` it
gives 73.07 mW at the typical corner, and a static drop of 0.518%
(6.22 mV) on ``VDD`` and 0.479% (5.75 mV) on ``VSS`` at that current,
against its limit of 1.6% (2% at 1.25 times the current). The leakage of the chip is 0.015 mW in the
same run.

7 Hand-off views
================

``make views`` builds the hand-off views into ``build/views`` from the
final database of ``make flow-final`` and the GDS of ``make gds``. It
reads each view back once, in a fresh session of the tool that would
use it, and fails if any read-back fails. The files and their read-back
in ``signoff-4`` are listed below. Paths are relative to
``build/views``.

.. table:: Hand-off views of make views

   ===============================  ==========================================  ==============================================
   File                             Content                                     Read-back in ``signoff-4`` (all passed)
   ===============================  ==========================================  ==============================================
   ``kws_chip.gds``                 The whole chip as ``make gds`` streams it,  KLayout: one top cell ``kws_chip``, box (0, 0)
                                    with the kit's cells merged, the seal       to (3312, 2952) um as in the LEF, 405 cells,
                                    ring and the metal fill                     57 layers, 24 seal-ring shapes, fill on every
                                                                                metal
   ``kws_chip.lef``                 Abstract of the chip: outline, 37 pins      Read with each Liberty model below. Its pins
                                    (33 signal and the four supplies) and       and the model's ports must be equal
                                    blockages
   ``lib/kws_chip_slow.lib``        Timing at the pins at 1.08 V, 125 C, in     Timed as a macro under a wrapper top.
                                    the functional mode                         ``clk`` to ``wake[0]`` at 5 pF 5.063 ns
                                                                                (flat 5.058), least ``clk`` period 9.39 ns
   ``lib/kws_chip_typ.lib``         The same at 1.2 V, 25 C                     3.121 ns (flat 3.118), least period 5.83 ns
   ``lib/kws_chip_fast.lib``        The same at 1.32 V, -40 C                   2.200 ns (flat 2.199), least period 3.84 ns
   ``kws_chip.v``                   Final netlist without supply connections,   Linked on the kit's LEF and slow Liberty:
                                    every instance included                     199,782 instances as in the DEF, 47,331 nets,
                                                                                33 ports. The 314 without Liberty are pad
                                                                                fillers, corners and bond pads
   ``kws_chip.pg.v``                The same netlist with the supply            Linked on the kit's LEF: 199,782 instances,
                                    connections of every instance, for LVS      37 ports, all 400,091 supply pins on
                                    and power-aware use                         ``VDD``, ``VSS``, ``IOVDD`` or ``IOVSS``
   ``spef/kws_chip.nom.spef``       Extracted wires of the final layout with    Read onto ``kws_chip.v`` without a warning:
                                    the kit's one rule set (nominal)            47,103 nets, 227 drivers without wires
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
design within 0.5% or 10 ps. The 227 drivers without wires are unused
outputs, most of them on the second port of the dual-port SRAMs, and the
pads, whose nets to their abutting bond pads have no routed wire.
``make views-test`` showed in ``signoff-4`` that the read-back fails on
each of nine bad views, and names the reason.

Since ``signoff-4`` the read-back of each SDC also reads the mode's own
constraints on the same netlist, and the two must give the same clocks,
the same ports and macro pins under case analysis, the same check_setup
lists and the same worst slack and TNS. The timer counts the inputs that a
``set_max_delay`` bounds in place of an input delay as missing one, and
the endpoints timed by that bound alone as unconstrained. The read-back
accepts these only where the bound is found, and names them in its
result. Ports held by case analysis need no input delay. The run record
Hand-off SDC read-back, section 4, gives the result on the final layout,
where the written SDC of every mode matched its source and named the
ports and endpoints below, and two more bad SDC files failed in
``make views-test``.

.. table:: Inputs and endpoints timed by a bound

   ========================  ==============================================  =========================================
   Modes                     Inputs without input delay                      Endpoints timed by the bound alone
   ========================  ==============================================  =========================================
   ``func``, ``bist``        ``jtag_trst_n``, ``rst_n``, ``scan_in[0:7]``    ``SCD`` of the eight scan-chain heads
   ``shift``, ``capture``    ``jtag_trst_n``, ``rst_n``                      none
   ========================  ==============================================  =========================================

An integrator must take the following into account. The run record
First hand-off views, section 4, gives the detail, and the models of
``signoff-4`` still carry the ``voltage_map`` and the ``spi_cs_n`` arcs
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

The ``electrical`` check of ``signoff-4`` fails on ``u_pad_spi_miso/pad``
in every mode and corner, and the miss is listed in ``signoff/pending``.
The run record Electrical check on the MISO pad gives the detail, and
its figures are listed below.

.. table:: MISO pad load

   ===================================  ====================================================
   Item                                 Figure
   ===================================  ====================================================
   Load on the pad pin                  10.25 pF (slow), 10.24 pF (typical, fast), in
                                        ``signoff-4``
   End of the pad's delay tables        10 pF, in every corner file of the kit
   Part above the board load            The pad pin's own 0.24 to 0.25 pF
                                        (``sg13g2_IOPadTriOut16mA`` Liberty)
   MISO valid at 10 pF, slow corner     8.11 ns after SCK falls, against 15 ns (slack
                                        6.59 ns), in ``signoff-4``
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
10 pF the chip still meets the 15 ns budget by 6.6 ns, but the delay of
its pad is extended 0.25 pF beyond the kit's tables.

9.2 Metal fill and antenna
--------------------------

``make signoff`` times the layout with its metal fill and runs the kit's
antenna deck in its stricter form on the final GDS. The fill is read
back from the GDS and added as grounded wires, which gives each net the
most capacitance the fill can add. Every mode is timed at the slow and
fast corners, with and without fill. The method is that of the run
record Fill in timing and strict antenna deck, and the results of
``signoff-4`` are listed below.

.. table:: Fill timing and antenna deck in signoff-4

   ======================================  ==================================================
   Item                                    Result
   ======================================  ==================================================
   Net capacitance, nominal                475.3 pF without fill, 544.4 pF with fill
                                           (+14.5%)
   Worst setup without fill                0.152 ns, capture mode, slow corner (``scan_en``)
   Worst setup with fill                   0.039 ns, ``func`` and ``bist``, slow corner,
                                           ``wake[1]`` register to pad (0.251 ns without)
   Worst hold                              0.117 ns without fill, 0.122 ns with fill, fast
                                           corner
   Strict antenna deck                     0 violations
   ======================================  ==================================================

Every slack with fill is positive, so the check passes. The same
measurement on the layout with the slew limit gave the same worst setup
with fill, +0.039 ns, before this run. The wake outputs keep the least
margin with fill. They lose 0.21 ns to it, part of that on the long net
of their own clock branch, and the slew limit does not reach them.

9.3 Not yet checked
-------------------

The following items are open without a failed check. None changes the
pinout or the board loads.

* The kit's extra DRC rules were not run. The sign-off configuration
  leaves them out, as it does for any design of over 10,000 cells.
* Fill that floats was not modelled, so grounded fill and no fill bound
  it. No crosstalk analysis was run, and the typical corner was not
  timed with fill.
* The power figures of section 6 leave out the current of the I/O
  supply and glitch power, and the drop is static only.
* The timing models cover the functional mode only.
