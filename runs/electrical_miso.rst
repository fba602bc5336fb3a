.. ------------------------------------------------------------------
.. electrical_miso.rst    MISO pad load over the kit's delay tables
.. ------------------------------------------------------------------

==========================================
Electrical check on the MISO pad
==========================================

1 Run
=====

The ``electrical`` check is the only check of the last whole sign-off
run that does not pass. That run is ``signoff-4`` in the run table, the
clean rebuild of commit ``21a93b5`` by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` (run record Clean rebuild and sign-off), whose
flow repairs hold a slew limit of 0.7 ns. Its ``final.def`` has the
SHA-256 ``edd507d6...``. The run ends::

   SIGNOFF OPEN kws_chip (not signed off): 28 passed; open: electrical;
   not applicable: frozen, rebuilt, levels, faults, record

The miss was first recorded on ``signoff-3``, the layout before the slew
limit, with the same loads. The figures of sections 3 to 5 come from the
kit's I/O Liberty files, from ``signoff-4``, and from one timing run on
the routed netlist of ``signoff-4`` made for this record (section 5).

2 Result
========

The check passes 25 of 37 items. The slew and fanout items pass in
every mode and corner. The capacitance item fails in each of the 12
pairs of four modes and three corners, always on the one pin
``u_pad_spi_miso/pad``. These lines of the run's log show the result,
wrapped and with the pending reason cut::

   OPEN  electrical   25 of 37 items passed, 520 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
           u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04) [open: the
           specification's 10 pF MISO load plus the tri-state pad's own
           0.24 pF is 10.24 pF, over the 10 pF end of the kit's tables ...]
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst
           u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04) [open: ...]
           fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst
           u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04) [open: ...]
           ...
           note: 14 listed pad pins face the board: their load is held to
           their delay tables' range, and their slew is not judged

The load in each corner is listed below. The limit is the last load
index of the pad's delay tables, 10 pF, since the configuration lists the
board-facing pad pins (``[[timing.macro_pin]]``), and the pad's own
``max_capacitance`` (2.2 pF at the slow corner) is not applied to them.

.. table:: Load on u_pad_spi_miso/pad in signoff-4

   ====================  =============  ===========  ===========  ===========
   Corner                Board load     Pad pin      Total        Table end
   ====================  =============  ===========  ===========  ===========
   ``slow_1p08V_125C``   10.000 pF      0.2505 pF    10.2505 pF   10 pF
   ``typ_1p20V_25C``     10.000 pF      0.2430 pF    10.2430 pF   10 pF
   ``fast_1p32V_m40C``   10.000 pF      0.2369 pF    10.2369 pF   10 pF
   ====================  =============  ===========  ===========  ===========

The slow corner's timing report of the run gives the same total
(``timing/func/slow_1p08V_125C/max_capacitance.rpt``)::

   Pin                                        Limit         Cap       Slack
   u_pad_spi_miso/pad                   2215.229980 10250.500000 -8035.270508 (VIOLATED)

3 Source of the extra load
==========================

The 10 pF is the board load of the interface, section 2, set in
``constraints/ports.tcl`` (``set_load 10.0 [get_ports spi_miso]``) and in
the limits (``load_ff = 10000.0``). The rest is the capacitance of the
pad pin of ``sg13g2_IOPadTriOut16mA`` itself. The pad pin drives the net
``spi_miso``, which joins it to the port and the bond pad. A timing tool
adds the capacitance of every pin of a net to its load, the driver's
own pin included. The kit's Liberty gives the pad pin of its tri-state
and bidirectional cells a capacitance, and none to its plain output
cells. The bond pad has no Liberty and the net has no routed wire, so
nothing else is added. The lines of the slow
file ``sg13g2_io_slow_1p08V_3p0V_125C.lib`` for the pad pin are::

   cell (sg13g2_IOPadTriOut16mA) {
     pin (pad) {
       direction : "output";
       three_state : "c2p_en'";
       max_capacitance : 2.21523;
       capacitance : 0.248764;
       rise_capacitance : 0.2505;
       fall_capacitance : 0.247028;
       timing () {
         related_pin : "c2p";
         cell_rise (delay_template_7x6_16) {
           index_1 ("0.02, 0.1, 0.17, 0.33, 0.64, 1.26, 2.5");
           index_2 ("1, 2, 3, 4, 7, 10");

The timing run of section 5 reports the net in the same way::

   Net spi_miso
    Pin capacitance: 10.2470-10.2505
    Wire capacitance: 0.0000
   Driver pins
    u_pad_spi_miso/pad tristate (sg13g2_IOPadTriOut16mA) 0.2470-0.2505
   Load pins
    IO_BOND_u_pad_spi_miso/pad unknown (bondpad_70x70)
    spi_miso output port pin 10.0000

The check takes the larger of the rise and fall capacitance, so the
total is 10.2505 pF at the slow corner, 10.2430 pF at the typical one and
10.2369 pF at the fast one. The kit's plain output pads give their pad
pin no capacitance, so on them the load would be the board load alone.

4 Pads of the kit
=================

Every tri-state and bidirectional pad of the kit was read from every
corner file in ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib`` with
``build/doc/pad_tables.py`` (output in ``build/doc/pad_tables.txt``).
Each table on the pad pin, for delay and transition from ``c2p`` and for
the enable and disable from ``c2p_en``, ends at a load of 10 pF. The load
that a 10 pF board load puts on each pad, the board load plus the larger
of the pin's rise and fall capacitance, is listed below. Sign-off uses
the 1.08 V, 1.2 V and 1.32 V files. The others are for a core supply of
1.35 to 1.65 V, which this chip does not use.

.. table:: Load at a 10 pF board load, in pF, against a table end of 10 pF

   ==========================  ==========  ==========  ==========  ==========  ==========  ==========
   Pad cell                    slow 1.08V  slow 1.35V  typ 1.2V    typ 1.5V    fast 1.32V  fast 1.65V
   ==========================  ==========  ==========  ==========  ==========  ==========  ==========
   ``sg13g2_IOPadTriOut4mA``   10.171      10.171      10.167      10.167      10.164      10.164
   ``sg13g2_IOPadTriOut16mA``  10.251      10.251      10.243      10.243      10.237      10.237
   ``sg13g2_IOPadTriOut30mA``  10.347      10.347      10.332      10.332      10.321      10.321
   ``sg13g2_IOPadInOut4mA``    10.192      10.193      10.190      10.191      10.189      10.190
   ``sg13g2_IOPadInOut16mA``   10.273      10.272      10.266      10.265      10.261      10.261
   ``sg13g2_IOPadInOut30mA``   10.371      10.370      10.358      10.357      10.347      10.346
   ==========================  ==========  ==========  ==========  ==========  ==========  ==========

Every one of the 36 pairs is over 10 pF, by 0.16 to 0.37 pF. No choice of
drive strength or of a bidirectional pad in place of the tri-state pad
clears the check. The plain output pads are listed below for comparison.
Their tables end at 10, 15 and 30 pF in every corner file, and their pad
pin has no capacitance.

.. table:: Plain output pads of the kit

   ========================  =========================  ==================
   Pad cell                  Table end, every file      Pad pin capacitance
   ========================  =========================  ==================
   ``sg13g2_IOPadOut4mA``    10 pF                      none given
   ``sg13g2_IOPadOut16mA``   15 pF                      none given
   ``sg13g2_IOPadOut30mA``   30 pF                      none given
   ========================  =========================  ==================

5 MISO timing at the board load
===============================

The interface, section 2, gives MISO valid 15 ns after ``spi_sck``
falls, at 10 pF (``set_output_delay -clock sck -clock_fall -max 25.0``,
with a 40 ns SCK period). In ``signoff-4`` the worst MISO path at the
slow corner runs from the enable flop through the pad's enable, and is
valid 8.11 ns after SCK falls at its pin, with 6.59 ns of slack
(``timing/func/slow_1p08V_125C/setup.rpt``)::

   Startpoint: u_core.u_spi.read_enable$_DFFE_NN0P_
   Endpoint: spi_miso (output port clocked by sck)
        20.0000   20.0000   clock sck' (rise edge)
    ...
     1  149.1406    0.2520    0.4506   23.3560 ^ rebuffer8929/X (sg13g2_buf_4)
     2 10250.5000    3.8312    4.7562   28.1122 ^ u_pad_spi_miso/pad (sg13g2_IOPadTriOut16mA)
                                       34.7000   data required time
                                        6.5878   slack (MET)

In ``signoff-3`` the same path was valid at 8.39 ns (6.31 ns of slack).
The repairs under the slew limit drive the pad's enable from a
``sg13g2_buf_4`` in place of a ``sg13g2_buf_2``. Its edge at the enable
is 0.25 ns in place of 0.51 ns, and the path is 0.28 ns shorter.

To see both MISO paths and what the 0.25 pF above the tables costs, a
timing run was made on the routed netlist and the flow's extraction of
``signoff-4`` (``final.v`` and ``final.spef`` of its build) at the slow
corner with ``constraints/func.sdc``, the clock tree in place::

   sta -threads 2 -no_splash build/miso4/miso_sta.tcl > build/miso4/miso_sta.log

It reports each path once with the specification's 10 pF board load and
once with 9.7495 pF, so that the pad pin sees exactly the 10 pF end of
its tables. The results are listed below. Valid times count from the
falling edge of SCK at its pin.

.. table:: MISO valid time at the slow corner

   ========================  =========  ==========  =========  =======  =========
   Path                      Run        Board load  Pad delay  Valid    Slack
   ========================  =========  ==========  =========  =======  =========
   Enable, ``c2p_en``        signoff-4  10 pF       4.756 ns   8.11 ns  6.59 ns
   Enable, ``c2p_en``        sta run    10 pF       4.748 ns   8.02 ns  6.68 ns
   Enable, ``c2p_en``        sta run    9.7495 pF   4.703 ns   7.98 ns  6.72 ns
   Data, ``c2p``             sta run    10 pF       4.715 ns   7.92 ns  6.78 ns
   Data, ``c2p``             sta run    9.7495 pF   4.671 ns   7.88 ns  6.82 ns
   ========================  =========  ==========  =========  =======  =========

Sign-off spreads the extracted capacitance by 1.12 at the slow corner,
which the flow's ``final.spef`` does not, so its path is 0.09 ns
slower. Above the table end the tool extends the tables by their last
slope, and the 0.25 pF over 10 pF costs 0.045 ns on either path. With
that extension MISO is valid 8.11 ns after SCK falls at worst, against
15 ns.

6 Why the pad stays tri-state
=============================

The interface, section 4, drives ``spi_miso`` only from the first
falling edge of SCK after a read command until ``spi_cs_n`` rises, and
keeps it at high impedance at all other times. ``spi_cs_n`` high also
clears the MISO flop and its enable (interface, section 3), and the pad's
enable is the enable flop ANDed with the inverted ``spi_cs_n``
(specification, section 5). This lets the host share its MISO line with
other SPI targets and leaves the line free while the chip is in reset.

A plain output pad drives its pin at all times. With one, the chip would
drive MISO while another target is selected and while ``spi_cs_n`` is
high, and the host could no longer share the line. That would weaken the
interface that Neman-KWS interface specifies. The only pads of the
kit that can release a line are the tri-state and bidirectional pads of
section 4, and each of them goes over 10 pF at a 10 pF board load.

7 Pending
=========

The miss stays open, and the row in ``signoff/pending`` stays as it
stands, with the figure and the kit's pads as the cause::

   kws_chip:electrical:capacitance/*  the specification's 10 pF MISO load
   plus the tri-state pad's own 0.24 pF is 10.24 pF, over the 10 pF end of
   the kit's tables for every tri-state and bidirectional pad (4, 16 and
   30 mA); only the plain output pads reach 15 or 30 pF, and they cannot
   release MISO as the interface requires

The miss closes only if one of the following changes. Neither lies
within the design:

* The specification gives the MISO load as 10 pF at the pad pin, so that
  the board and package may add at most 9.74 pF.
* The kit, or a characterisation of its tri-state pad, gives tables
  beyond 10 pF.

On the board, a MISO load of at most 9.74 pF keeps the pad inside its
tables at every corner. At 10 pF the chip meets its budget with the
tables extended, as section 5 shows.
