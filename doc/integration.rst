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
power, the hand-off views and the misses that stand. The protocol and the
registers are given in ``doc/interface.rst``.

The chip is **not signed off**. The last whole sign-off run,
``signoff-3`` in ``runs/README.rst`` (logs in ``build/signoff/full3``),
passes 29 checks and leaves ``electrical`` open on the MISO pad load
(section 9). The main figures are listed below.

.. table:: Device summary

   ======================  ===============================================  ================================
   Item                    Value                                            Source
   ======================  ===============================================  ================================
   Top cell                ``kws_chip``, one flat level                     ``build/flow/final.def``
   Die                     3312 x 2952 um (9.777 mm2), seal ring included   ``DIEAREA``; ``signoff-3``
                                                                            figure ``die_area_um2``
   Pads                    56: 33 signal, 23 supply, 70 x 70 um bond pads   Section 2, generated
   Core supply             1.2 V, timed from 1.08 to 1.32 V                 Corners of
                                                                            ``signoff/kws_chip.toml``
   I/O supply              3.3 V, timed from 3.0 to 3.6 V                   I/O Liberty files of those
                                                                            corners
   Temperature             -40 to 125 C                                     Same corners
   Core clock              100 MHz (``clk``, 10 ns)                         ``doc/spec.rst``, section 5
   Core power              13.5 to 64.4 mW by workload                      Section 6, ``make power``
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
``signoff-3`` read the kit's I/O Liberty at 3.0 V (slow), 3.3 V
(typical) and 3.6 V (fast).

4 Clocks and resets
===================

4.1 Clocks
----------

The chip has three clocks, asynchronous to each other in functional use.
Their periods are those of ``doc/spec.rst``, section 5, and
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
tree reaches the registers 2.54 ns after the pad on average at the slow
corner (``make flow-clock``, record First clock tree and route).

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
it is low. The minimum lengths of ``doc/interface.rst``, section 3, are
listed below.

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

The budgets of ``doc/interface.rst``, section 2, were timed with the
board drivers and loads below (``constraints/ports.tcl`` and
``signoff/kws_chip.limits.toml``). Every input was driven by the kit's
``sg13g2_buf_4`` cell, which gives edges of about 0.3 ns at the pad
(0.31 ns on ``spi_sck`` in the slow timing report of ``signoff-3``).
Slack is the worst of the four modes at the slow corner (1.08 V, 125 C)
in ``signoff-3``.

.. table:: Pin budgets, loads and slack

   ==========================  ============  ==============================  ==========  =========
   Pins                        Pad cell      Budget                          Board load  Slack
   ==========================  ============  ==============================  ==========  =========
   ``spi_mosi``                In            Valid 18 ns after SCK falls     --          1.34 ns
   ``spi_cs_n``                In            Valid 18 ns after SCK falls;    --          37.3 ns
                                             lead and lag of 4.2                         (recovery)
   ``spi_miso``                TriOut16mA    Valid 15 ns after SCK falls     10 pF       6.31 ns
   ``jtag_tms``, ``jtag_tdi``  In            Valid 40 ns after TCK falls     --          8.62 ns
   ``jtag_tdo``                TriOut4mA     Valid 50 ns after TCK falls     5 pF        41.4 ns
   ``wake[3:0]``               Out16mA       Valid 4 ns before the next      5 pF        0.27 ns
                                             ``clk`` edge
   ``scan_in[7:0]``            In            Valid 16 ns after ``clk``       --          20.7 ns
                                             rises (shift, capture)
   ``scan_en``                 In            Same, timed in capture          --          0.38 ns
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
the timing, and the wake pins have the least margin.

6 Power
=======

The power of the three workloads comes from the latest runs of
``make power`` and ``make ir`` (``flow/ir_report.py``, report
``build/power/ir_report.txt``). Each workload is simulated on the routed
netlist without cell delays, so glitch power is left out, and its power
is taken at the typical corner (1.2 V, 25 C). The figures are those of
the core supply ``VDD``. The current that the pads draw from ``IOVDD``
to switch the board loads is not included. The results are listed
below.

.. table:: Core power and static IR drop by workload

   =======================  =================================  =========  ========  ===========  ===============
   Workload                 Activity window                    ``clk``    Power     VDD current  Drop VDD / VSS
                                                                                    at 1.2 V     at 1.25 x
   =======================  =================================  =========  ========  ===========  ===============
   Dense traffic, four      20 us after the fourth commit      10 ns      44.8 mW   37.3 mA      0.506 / 0.481 %
   streams
   Memory test, all 11      20 us from 40 us after its start   10 ns      64.4 mW   53.7 mA      0.502 / 0.554 %
   macros
   Scan shift, 8 chains     200 shift cycles                   40 ns      13.5 mW   11.3 mA      0.184 / 0.179 %
   =======================  =================================  =========  ========  ===========  ===============

The current is the power divided by 1.2 V. The drop is the static drop
at 1.25 times the workload's current, against a limit of 2% of 1.2 V on
each rail. These runs used a copy of the routed layout in
``build/power/final`` with 198,995 instances, made before the ECO stage
added its 529 hold cells and before the last change of the supply grid.
The final layout has 199,533.

Sign-off measures the memory-test run of its own bench on the final
layout. In ``signoff-3`` it gives 31.37 mW at the typical corner,
averaged over the whole run of 5.06 ms with its set-up and idle time,
and a static drop of 0.33% on ``VSS`` at that current against its limit
of 1.6%. The leakage of the chip is 0.015 mW in the same run.

7 Hand-off views
================

``make views`` builds the hand-off views into ``build/views`` from the
final layout of ``make flow-final`` and its GDS. The target is being
written, so the views are described below by kind, not by file name.

.. table:: Hand-off views of make views

   ====================  ====================  ==================================================
   View                  File kind             Content
   ====================  ====================  ==================================================
   Layout                GDSII stream          The whole chip with the kit's cells merged, the
                                               seal ring and the metal fill, as ``make gds``
                                               streams it from the final DEF
   Abstract              LEF                   Outline, pins on the bond pads, supply pins and
                                               blockages of the whole chip
   Timing models         Liberty, one for      Timing of the chip at its pins at the slow
                         each corner           (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
                                               (1.32 V, -40 C) corners, from the final database
                                               and its extracted wires
   Netlist               Verilog               The final netlist without supply connections
   Netlist with          Verilog               The same netlist with the supply connections of
   supplies                                    every instance, for LVS and power-aware use
   Parasitics            SPEF                  Extracted wires of the final layout, nominal; the
                                               slow and fast corners scale the capacitance by
                                               1.12 and 0.88
   Constraints           SDC, one for each     ``func``, ``bist``, ``shift`` and ``capture``
                         mode                  after the clock tree, with propagated clocks and
                                               the board drivers and loads of section 5
   ====================  ====================  ==================================================

The fill is in the GDS only. Its coupling to the signal wires is in
neither the SPEF nor the timing models.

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

9 Misses that stand
===================

9.1 MISO pad load
-----------------

The ``electrical`` check of ``signoff-3`` fails on ``u_pad_spi_miso/pad``
in every mode and corner, and the miss is listed in ``signoff/pending``.
Run record ``runs/electrical_miso.rst`` gives the detail, and its figures
are listed below.

.. table:: MISO pad load

   ===================================  ====================================================
   Item                                 Figure
   ===================================  ====================================================
   Load on the pad pin                  10.25 pF (slow), 10.24 pF (typical, fast), in
                                        ``signoff-3``
   End of the pad's delay tables        10 pF, in every corner file of the kit
   Part above the board load            The pad pin's own 0.24 to 0.25 pF
                                        (``sg13g2_IOPadTriOut16mA`` Liberty)
   MISO valid at 10 pF, slow corner     8.39 ns after SCK falls, against 15 ns (slack
                                        6.31 ns), in ``signoff-3``
   Cost of the 0.25 pF above the        0.045 ns of pad delay (timing run of the record)
   tables
   ===================================  ====================================================

Every tri-state and bidirectional pad of the kit ends its tables at 10 pF
and adds 0.16 to 0.37 pF of its own, so no other pad of the kit clears
the check. A plain output pad would clear it but cannot release the
line, which the interface requires.

For the board, the effect is the following. With a MISO load of at most
9.74 pF, board trace, package and host input together, the pad stays
inside its characterised range at every corner. At the specification's
10 pF the chip still meets the 15 ns budget by 6.3 ns, but the delay of
its pad is extended 0.25 pF beyond the kit's tables.

9.2 Not yet checked
-------------------

The following items are open without a failed check. None changes the
pinout or the board loads.

* The kit's extra DRC rules and its stricter antenna deck were not run.
* The metal fill exists only in the GDS, so its coupling to signal wires
  is not in the timing or the views.
* The power figures of section 6 were taken on a layout before the last
  ECO and grid change, and leave out the current of the I/O supply.
