.. ------------------------------------------------------------------
.. interface.rst    Neman-KWS ports, protocols and registers
.. ------------------------------------------------------------------

==========================================
Neman-KWS interface
==========================================

Neman-KWS is seen by the system as an SPI target with four wake outputs,
an IEEE 1149.1 test access port and a scan interface. This document gives
everything that can be observed at these pins, to the level needed to
verify the chip from outside. The processing itself is described in the
specification, section 2.

From release 3.0 the chip is built from one RTL as two dies, ``kws_chip``
(L-shaped) and ``kws_chip_rect`` (rectangular). They have the same function, pads
and pad order, and their IDCODE values differ in the part number
(section 8.3).

1 Pins
======

The chip has 56 pads. The 33 signal pads are listed below. Inputs use
``sg13g2_IOPadIn``. All times are at the slow corner.

.. table:: Signal pads

   ==================  ====  =====  =============================  ==========================================
   Pin                 Dir   Side   Pad cell                       Function
   ==================  ====  =====  =============================  ==========================================
   ``spi_sck``         in    N      ``sg13g2_IOPadIn``             SPI clock, 25 MHz at most
   ``spi_cs_n``        in    N      ``sg13g2_IOPadIn``             SPI chip select, active low
   ``spi_mosi``        in    N      ``sg13g2_IOPadIn``             SPI data in
   ``spi_miso``        out   N      ``sg13g2_IOPadTriOut16mA``     SPI data out, high impedance when idle
   ``wake[3:0]``       out   N      ``sg13g2_IOPadOut16mA``        Wake request of streams 3 to 0
   ``jtag_tck``        in    W      ``sg13g2_IOPadIn``             Test clock, 10 MHz at most
   ``jtag_trst_n``     in    W      ``sg13g2_IOPadIn``             Test reset, active low
   ``jtag_tms``        in    W      ``sg13g2_IOPadIn``             Test mode select
   ``jtag_tdi``        in    W      ``sg13g2_IOPadIn``             Test data in
   ``jtag_tdo``        out   W      ``sg13g2_IOPadTriOut4mA``      Test data out, high impedance outside shifts
   ``rst_n``           in    W      ``sg13g2_IOPadIn``             Chip reset, active low, asynchronous
   ``clk``             in    S      ``sg13g2_IOPadIn``             Core clock, 100 MHz (110 MHz grade of
                                                                      ``kws_chip``, section 2)
   ``scan_in[7:0]``    in    S      ``sg13g2_IOPadIn``             Scan chain inputs
   ``scan_en``         in    S      ``sg13g2_IOPadIn``             Scan shift enable
   ``test_mode``       in    S      ``sg13g2_IOPadIn``             Test mode, 0 in functional use
   ``scan_out[7:0]``   out   S      ``sg13g2_IOPadOut4mA``         Scan chain outputs, 0 while ``test_mode`` is 0
   ==================  ====  =====  =============================  ==========================================

The remaining 23 pads are supplies: six ``sg13g2_IOPadVdd``, six
``sg13g2_IOPadVss`` and eleven I/O supply pads (``sg13g2_IOPadIOVdd`` and
``sg13g2_IOPadIOVss``), with at least one of each kind on every side.

2 Timing at the pins
====================

The SPI and JTAG budgets count from the falling edge of their clock, on
which the host and the tester drive. The others count from the rising edge
of ``clk``.

.. table:: Pin budgets

   ====================================  ==========================================  ========
   Pins                                  Budget                                      Load
   ====================================  ==========================================  ========
   ``spi_mosi``, ``spi_cs_n``            valid 18 ns after ``spi_sck`` falls
   ``spi_miso``                          valid 15 ns after ``spi_sck`` falls         10 pF
   ``jtag_tms``, ``jtag_tdi``            valid 40 ns after ``jtag_tck`` falls
   ``jtag_tdo``                          valid 50 ns after ``jtag_tck`` falls        5 pF
   ``wake[3:0]``                         valid 4 ns before the next ``clk`` edge     5 pF
   ``scan_in[7:0]``, ``scan_en``         valid 16 ns after ``clk`` rises
   ``scan_out[7:0]``                     valid 20 ns before the next ``clk`` edge    5 pF
   ====================================  ==========================================  ========

``spi_cs_n`` must fall at least one SCK period before the first rising edge
of ``spi_sck`` and rise at least one SCK period after the last falling edge.
Between two transactions it must stay high for at least 100 ns.

From release 3.1 the L-shaped die ``kws_chip`` is laid out for a ``clk``
of 9.09 ns (110 MHz) as well as 10 ns, on one layout. The budgets above
are the same at both clocks, and ``spi_sck`` and ``jtag_tck`` keep their
limits. At 9.09 ns the wake pins miss their budget: they are valid 3.32
ns before the next ``clk`` edge, not 4 ns (specification, section 14.2).
A board that needs the full 4 ns runs ``clk`` at 100 MHz. The rectangular
die ``kws_chip_rect`` runs at 100 MHz at most. The ``clk`` range of each die is listed below.

.. table:: ``clk`` range

   =================  ===========  ========================================
   Die                ``clk``      Pin budgets
   =================  ===========  ========================================
   ``kws_chip``       10 ns        All met
   ``kws_chip``       9.09 ns      All met but ``wake[3:0]`` (3.32 ns)
   ``kws_chip_rect``  10 ns        All met
   =================  ===========  ========================================

3 Resets
========

The chip has three reset sources. Each is asynchronous at assertion.

.. table:: Resets

   ======================  ===========  ===========================================================================
   Source                  Min. length  What it resets
   ======================  ===========  ===========================================================================
   ``rst_n`` low           50 ns        All logic clocked by ``clk`` and ``spi_sck``, the held SPI bytes and
                                        their handshake toggles, the TAP-side start request of the memory
                                        test and the TAP's copies of ``DONE`` and ``RUNNING``. The TAP
                                        controller is not reset.
   ``jtag_trst_n`` low     100 ns       The TAP controller, its instruction register and the SETUP register.
   ``spi_cs_n`` high       100 ns       The SPI bit and byte counters, the shift registers, ``spi_miso`` and
                                        its enable. Not in test mode.
   ======================  ===========  ===========================================================================

``rst_n`` is released to the ``clk`` domain through a two-stage
synchronizer, so the chip leaves reset two ``clk`` edges after ``rst_n``
rises. The TAP also enters Test-Logic-Reset after five ``jtag_tck`` cycles
with ``jtag_tms`` high. This selects IDCODE but leaves ``SETUP`` as it is.

After ``rst_n`` the chip clears the history memory and the activity
records (section 7). While the clear runs, ``STATUS.CLEARING`` is 1, frames
can be committed but are not processed, and the host can load weights,
thresholds and biases.

A transaction may start as soon as the chip is out of reset, provided
``spi_cs_n`` was high at or after the release of ``rst_n``. If ``rst_n``
ends while ``spi_cs_n`` is low, the rest of that transfer is ignored and
``spi_miso`` stays at high impedance. The SPI target accepts the next
transaction, which starts when ``spi_cs_n`` falls after it has been high.
A transaction that begins while ``rst_n`` is low is ignored in the same
way.

4 SPI protocol
==============

The SPI target works in mode 0: ``spi_sck`` idles low, both sides sample
on the rising edge and change data on the falling edge. Bytes are sent
most significant bit first. A transaction starts when ``spi_cs_n`` falls.

.. table:: Transaction format

   ==========  ==========================================================
   Byte        Content
   ==========  ==========================================================
   0           Command: ``0x02`` write, ``0x03`` read
   1 to 3      Byte address A[23:16], A[15:8], A[7:0]
   4 on        Write: data bytes. Read: one dummy byte, then data bytes
   ==========  ==========================================================

Each data byte goes to, or comes from, the current address, and the
address then increases by one and wraps from 0xFFFFFF to 0x000000. A transaction may stop after any whole
byte. A byte that is cut short by ``spi_cs_n`` rising is dropped. Any
other command makes the target ignore the transaction until ``spi_cs_n``
rises.

In a read, ``spi_miso`` is driven from the first falling edge of
``spi_sck`` after the command byte until ``spi_cs_n`` rises. It carries 0
during the address and dummy bytes. At all other times it is at high
impedance. The first data bit is driven on the falling edge that ends the
dummy byte, so the chip has 8 SCK periods to fetch it.

A read fetches every byte ahead of the host. The start address is read
at the end of the last address byte, and the next address at the end of
every later byte. A read transaction therefore also reads the two
addresses after the last data byte that the host takes. This matters only
at ``0x80`` (section 6). For example, a burst read that ends at ``0x7E``
or ``0x7F`` also reads ``0x80`` and takes a counter snapshot.

A received byte reaches the ``clk`` domain through a toggle and a
two-stage synchronizer. In the count below, edge 1 is the first rising
edge of ``clk`` after the rising edge of ``spi_sck`` that completes a
data byte. Because the two clocks are asynchronous, the synchronizer
takes the toggle at edge 1 or edge 2. The write strobe is then asserted
in the ``clk`` cycle that starts at edge 3 or 4, and the register takes
the new value on the edge that ends this cycle, edge 4 or 5. This cycle
is the cycle of the write in section 7.

The count is the same for every register address (``0x00`` to ``0xFF``),
for the first data byte of a write and for every later byte of a burst.
Two register writes whose data bytes end at the same phase against
``clk`` therefore take effect on the same ``clk`` edge. For example, a
write of ``WAKE_MISSED`` (``0x0E``) and a write of ``WAKE`` (``0x07``)
with the same SPI timing are applied in the same cycle.

The new value is seen from the cycle after the write. A read issued by
any later byte returns it. A write of 1 to a bit of ``WAKE`` or
``WAKE_MISSED`` clears the bit on that edge, unless a wake decision in
the same cycle sets it (section 7.4). Pin ``wake[s]`` is driven directly
by bit s of ``WAKE``, so it falls after the same edge, within the budget
of section 2.

Two kinds of write act one cycle later. A write of 1 to
``CONTROL.CLEAR`` is registered on the edge of the write as a request,
and ``STATUS.CLEARING`` reads 1 from the next edge. A write that calls
for a full compare (section 7.4) marks the layers on the next edge as
well. A feature staging byte is written on the edge of the write, like
a register. Writes to the weight, history and accumulator memories are
applied later, in the slot that the host takes (section 7.4).

5 Address map
=============

Addresses are byte addresses. Unmapped addresses read as 0 and ignore
writes.

.. table:: Address map

   =======================  ==========================  =======================================
   Range                    Content                     Location of one byte
   =======================  ==========================  =======================================
   ``0x000000-0x0000FF``    Registers                   section 6
   ``0x010000-0x0100FF``    Feature staging             ``0x010000 + 64*s + f``, f = 0 to 39
   ``0x020000-0x027FFF``    Weight memories             ``0x020000 + 0x2000*b + 8*w + j``
   ``0x030000-0x031FFF``    History memory              ``0x030000 + 8*w + j``
   ``0x040000-0x041FFF``    Accumulators                ``0x040000 + 32*r + 4*n + k``, k = 0 to 2
   =======================  ==========================  =======================================

Here s is the stream (0 to 3), f the feature, b the weight bank (0 to 3,
the macros ``u_wgt0`` to ``u_wgt3``), w a word, j the byte within a 64-bit
word (byte j holds bits 8j+7 to 8j), r an accumulator row (0 to 255), n a
lane (0 to 7) and k the byte of a 24-bit accumulator, least significant
first. Byte 3 of each accumulator and staging bytes f = 40 to 63 behave as
unmapped addresses. A write to them sets no full-compare mark and no
``OVERRUN`` bit. The contents of each memory are given in the
specification, section 3.

Every memory byte is accessed on its own. A write changes only the
addressed byte, and a read returns the current value of the byte.

6 Registers
===========

All registers are 8 bits wide. Multi-byte values are little endian.
Reserved bits read 0.

.. table:: Register map

   ==========  =====================  =====  ========  ================================================================
   Address     Name                   Type   Reset     Description
   ==========  =====================  =====  ========  ================================================================
   ``0x00``    ``CHIP_ID``            RO     ``0x4B``  Identifies the part
   ``0x01``    ``REVISION``           RO     ``0x06``  Design revision (section 6.1)
   ``0x02``    ``CONTROL``            RW     ``0x00``  Bit 0 ``RUN``: process committed frames. Bit 1 ``CLEAR``:
                                                       writing 1 starts a clear (section 7), reads 0
   ``0x03``    ``STATUS``             RO     ``0x01``  Bit 0 ``CLEARING`` (section 7.1), bit 1 ``BUSY`` (a frame
                                                       is being processed), bit 2 ``BIST`` (memory test running)
   ``0x04``    ``COMMIT``             WO     ``0x00``  Writing 1 to bit s commits the staged frame of stream s. Reads 0.
   ``0x05``    ``PENDING``            RO     ``0x00``  Bit s: stream s has a committed frame whose features are
                                                       not yet taken
   ``0x06``    ``OVERRUN``            W1C    ``0x00``  Bit s: a commit or a feature write of stream s was refused
                                                       because its frame was pending
   ``0x07``    ``WAKE``               W1C    ``0x00``  Bit s is the state of pin ``wake[s]``
   ``0x08``    ``THRESHOLD0``         RW     ``0x00``  Unsigned delta threshold of layer 0 (and so on to ``0x0C``, layer 4)
   ``0x0D``    ``WAKE_CONFIRM``       RW     ``0x00``  Bits 2s+1 to 2s: ``CONFIRM`` of stream s. The wake pin of
                                                       stream s rises after a run of ``CONFIRM`` + 1 frames with a
                                                       hit (section 7.3). From revision ``0x02``
   ``0x0E``    ``WAKE_MISSED``        W1C    ``0x00``  Bit s: a frame of stream s set bit s of ``WAKE`` while it
                                                       was already 1 (section 7.3). Bits 7 to 4 are reserved.
                                                       From release 2.1
   ``0x0F``    ``SPARE``              RO     ``0x00``  Reads 0 and ignores writes. Kept for a register that a
                                                       change of the metal layers alone can add. From release 3.0
   ``0x10``    ``SCALE0``             RW     ``0x00``  Activation multiplier of layer 0 (to ``0x13``, layer 3)
   ``0x14``    ``SHIFT0``             RW     ``0x00``  Activation shift of layer 0, bits 4:0 (to ``0x17``, layer 3)
   ``0x18``    ``WAKE_MASK``          RW     ``0x00``  Two bytes a stream at ``0x18 + 2s``: class enable, class 0
                                                       in bit 0 of the first byte
   ``0x20``    ``WAKE_HITS``          RO     ``0x00``  Two bytes a stream at ``0x20 + 2s``: classes over threshold
                                                       in the last completed frame
   ``0x40``    ``CLASS_THRESHOLD``    RW     ``0x00``  Three bytes a class at ``0x40 + 4c``, a signed 24-bit score
                                                       threshold, byte 3 reads 0
   ``0x80``    ``FRAMES``             RO     0         Frames completed (32 bits)
   ``0x84``    ``COLUMNS``            RO     0         Columns of layers 0 to 3 taken from their queues (32 bits)
   ``0x88``    ``COLUMN_CYCLES``      RO     0         Cycles issuing, or idle with, a column of layers 0 to 3
   ``0x8C``    ``BEATS``              RO     0         Column beats of all layers, without host accesses and row
                                                       reads (32 bits)
   ``0x90``    ``HOST_SLOTS``         RO     0         Engine slots given to host weight and accumulator accesses
                                                       (32 bits). History accesses are not counted
   ``0x94``    ``SKIPS``              RO     0         Skipped compare passes of layers 1 to 4 (32 bits)
   ==========  =====================  =====  ========  ================================================================

``SPARE`` takes its eight read bits from metal-programmable revision
cells, which read ``0x00`` from release 3.0. Its write strobe is decoded
and kept, but nothing uses it yet.

Earlier releases differ at ``0x0D`` to ``0x0F``. ``0x0D`` is unmapped in
revision ``0x01``, ``0x0E`` before release 2.0 and ``0x0F`` before
release 3.0, so these addresses read 0 and ignore writes there. In
release 2.0 ``0x0E`` is a spare register that reads 0 and ignores writes.
In release 2.1 bits 7 to 4 of ``WAKE_MISSED`` are still spare bits from
metal-programmable cells, which read 0. From release 3.0 they are plain
reserved bits, and the spare read bits are those of ``SPARE``.

The counters at ``0x80`` to ``0x97`` count up and wrap. A read of address
``0x80`` returns byte 0 of the live ``FRAMES`` counter and copies all six
counters into a snapshot in the same cycle. Addresses ``0x81`` to ``0x97``
read from the snapshot, so a burst read from ``0x80`` gives one consistent
set. A write of any value to ``0x80`` clears all counters and the
snapshot. Note that the read-ahead of section 4 also reads ``0x80``.

The sustained column rate is ``COLUMN_CYCLES / COLUMNS``. A column of
layers 0 to 3 takes six beats. ``COLUMN_CYCLES`` counts each cycle in
which the engine issues a beat of such a column, or issues nothing although
such a column waits in the queue of the active layer. Slots given to a host
access or to a row read are not counted, since they are counted elsewhere
(``HOST_SLOTS``) or belong to the activation. The rate is therefore 6.0
exactly when the engine never stands idle while a column waits.

6.1 Revisions
-------------

Software tells the releases apart by ``REVISION``, and the tester by the
version field of the IDCODE register (section 8.3). The values of every
release are given below. Releases 1.0 and 1.1 differ only in their clock
gates and power, and read the same values. Release 2.0 has the function
of release 1.2. From release 2.0 on, every bit of both values comes from
a cell that a change of the metal layers alone can set to 0 or 1, so a
metal-only release reads new values too. From release 3.0 this holds
on both dies.

Release 3.0 has the function of release 2.1 in its RTL and is built as
two dies. Both read the same ``REVISION`` and IDCODE version. The part
number is the only difference between their codes (section 8.3).

Release 3.1 is a new layout of the L-shaped die with the function of
release 3.0, and reads the codes of release 3.0. Its layout replaces
release 3.0's, whose chain order differs (section 8.2).

Release 3.2 changes the function on both dies. A frame that waits when
a ``CONTROL.CLEAR`` request is registered now always runs after the
clear (section 7.1). In earlier releases a frame could start in the
cycle after the request and run ahead of the clear, so a host on those
releases must not set ``CLEAR`` while frames are pending. Both dies of
release 3.2 have new layouts.

.. table:: Revision codes

   =======  =================  ============  ==============  ==============  ==================================
   Release  Die                ``REVISION``  IDCODE          IDCODE version  Change
   =======  =================  ============  ==============  ==============  ==================================
   1.0      ``kws_chip``       ``0x01``      ``0x14B57001``  ``0x1``         First release
   1.1      ``kws_chip``       ``0x01``      ``0x14B57001``  ``0x1``         Clock gates, lower idle power
   1.2      ``kws_chip``       ``0x02``      ``0x24B57001``  ``0x2``         Wake confirmation
                                                                             (``WAKE_CONFIRM``)
   2.0      ``kws_chip``       ``0x03``      ``0x34B57001``  ``0x3``         New base with spare cells,
                                                                             function of 1.2
   2.1      ``kws_chip``       ``0x04``      ``0x44B57001``  ``0x4``         Missed-wake flags
                                                                             (``WAKE_MISSED``), a change of
                                                                             the metal layers of 2.0
   3.0      ``kws_chip``       ``0x05``      ``0x54B57001``  ``0x5``         Function of 2.1 in the RTL,
                                                                             L-shaped die
   3.0      ``kws_chip_rect``  ``0x05``      ``0x54B58001``  ``0x5``         Rectangular die, part number
                                                                             ``0x4B58``
   3.1      ``kws_chip``       ``0x05``      ``0x54B57001``  ``0x5``         Layout for 100 and 110 MHz,
                                                                             function of 3.0
   3.2      ``kws_chip``       ``0x06``      ``0x64B57001``  ``0x6``         A waiting frame runs after a
                                                                             requested clear
   3.2      ``kws_chip_rect``  ``0x06``      ``0x64B58001``  ``0x6``         As ``kws_chip``
   =======  =================  ============  ==============  ==============  ==================================

7 Operation
===========

7.1 Set-up
----------

After reset, the host waits until ``STATUS.CLEARING`` is 0 (about 1,030
cycles), then writes the weights, the thresholds, the activation scales and
shifts, the wake masks and class thresholds, and the bias of every
accumulator (section 5). It then sets ``CONTROL.RUN``.

The clear sets every history word to 0, empties the activity records, sets
every stream's frame count to 0, and marks every layer for a full compare
in the next frame of each stream. It runs after ``rst_n``, after each
memory test and after a write of 1 to ``CONTROL.CLEAR``. A clear that is
requested while a frame is being processed starts when that frame ends.
The accumulators are not cleared, and the host must write the biases
again after a clear.

``STATUS.CLEARING`` is 1 from any clear request until the clear ends. This
includes the reset value, the wait for a frame in progress, and the whole
memory test with the clear that follows it. A committed frame waits
behind a requested clear. A clear requested while a clear runs is run
again after it. A request registered before the edge on which a waiting
frame starts (section 7.2) runs ahead of that frame, also when the same
write sets ``RUN``, and one registered on that edge or later waits for
the frame to end.

7.2 Frames
----------

The host writes the 40 features of a stream into its staging area and
writes 1 to its bit of ``COMMIT``. The bit of ``PENDING`` is then 1 until
the chip has taken the features. This happens in the layer-0 compare
pass, which follows the layer-0 replays, and the bit is cleared when the
history word of the last layer-0 group arrives. In the RTL simulation of
the dense scenario this was up to about 590 cycles after the frame
started. Streams with pending frames are served in turn, starting after
the stream served last, and with stream 0 after ``rst_n``. A frame
dropped by a memory test does not count as served. A frame passes
through layers 0 to 4 and then the wake decision. A waiting frame starts
on the edge after the one on which ``STATUS.BUSY`` falls at the end of
the previous frame, or on which ``STATUS.CLEARING`` falls at the end of
a clear, so ``STATUS.BUSY`` reads 0 for one cycle between two frames.

A write to the staging area of a pending stream, and a commit of a stream
that is already pending, is refused, including one in the cycle in which
its ``PENDING`` bit clears, and sets that stream's bit in ``OVERRUN``. Staging bytes of other streams, and of the same stream once
its bit in ``PENDING`` is 0, can be written at any time.

7.3 Wake decision
-----------------

When a frame of stream s ends, class c is a hit if bit c of
``WAKE_MASK`` of stream s is 1 and its score (the accumulator of layer 4,
output c, of stream s) is greater than ``CLASS_THRESHOLD`` c, as signed
24-bit numbers. ``WAKE_HITS`` of stream s is set to the hits of every
frame, whether or not the pin rises.

The run of stream s is the number of consecutive frames of stream s, up
to and including the frame that has just ended, that each have at least
one hit. Frames of other streams in between do not break it. A frame of
stream s without a hit sets the run of stream s to 0. Every clear sets
every run to 0 when it starts (section 7.1), and so does ``rst_n``.

A frame of stream s whose run is at least N = ``CONFIRM`` + 1 of stream s
(``WAKE_CONFIRM``, 1 to 4) sets bit s of ``WAKE`` and pin ``wake[s]`` to 1.
They stay at 1 until the host writes 1 to that bit. With N = 1, the reset
value, every frame with a hit sets the pin, as in revision ``0x01``. The
run goes on after the pin has risen, so once the host has cleared the bit,
the next frame of an unbroken run sets it again. A write of 1 to ``WAKE``
in the same cycle as a frame that sets the bit leaves the bit at 1.

From release 2.1, ``WAKE_MISSED`` tells the host that a wake came before
it had serviced the last one. A frame of stream s that sets bit s of
``WAKE`` while that bit is already 1 also sets bit s of ``WAKE_MISSED``.
The bit stays at 1 until the host writes 1 to it, and a write of 1 to one
bit leaves the others. A write of 1 to bit s of ``WAKE`` in the cycle of
the decision counts as the host's service of the earlier wake, so
``WAKE_MISSED`` is not set then, while ``WAKE`` stays 1 for the new wake.
Only ``rst_n`` sets ``WAKE_MISSED`` to 0 besides such a write. A clear
and the memory test keep it.

The decision of a frame is made in one ``clk`` cycle, the last before
``wake[s]`` can rise, and three cycles before ``STATUS.BUSY`` reads 0.
It uses the ``WAKE_CONFIRM`` value of that cycle. A write to
``WAKE_CONFIRM`` changes no run and no pin by itself, and applies from
the next decision of each stream, which is judged with the run counted
so far. The host cannot time an SPI write to a ``clk`` cycle, so for a
write of ``WAKE_CONFIRM`` or ``WAKE`` that ends while ``STATUS.BUSY`` is
1 the order against the decision is free, and either outcome of section
7.4 may follow.

7.4 Conflicts
-------------

.. list-table:: Requests that meet on one resource
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Host access to a weight or accumulator memory while the engine runs
     - The host takes the next engine slot. The engine waits one slot, and no update is lost.
   * - Host write to an accumulator of a stream whose frame is being processed
     - The write is applied between two beats of the engine, and later beats add to the written value. Which beats come before the write is not defined.
   * - Host read of an accumulator while it is updated
     - Returns the value between two beats. Which beats are included is not defined.
   * - Host access to the history memory
     - The host takes the next history cycle and the encoder waits. A write during a clear can be overwritten by the clear.
   * - Host write to a staging byte, or commit, of a pending stream
     - Refused, and the stream's ``OVERRUN`` bit is set (7.2).
   * - Write of a threshold, scale, shift or byte 0 to 2 of an accumulator
     - Every layer of every stream's next frame does a full compare, and so does every layer that the frame in progress starts after the write. A change during a frame applies from the next read of it. A scale or shift is read when each accumulator row reaches the activation.
   * - ``CONTROL.CLEAR`` written during a frame
     - The clear starts after the frame. The frame's wake decision is made, then the clear sets every run to 0 (7.3).
   * - ``RUN`` cleared during a frame
     - The frame completes. No further frame starts. The runs are kept, and the next frame of each stream after ``RUN`` is set again continues its run.
   * - ``WAKE_CONFIRM`` written during a run
     - No run or pin changes at the write. The next frame of each stream is judged against the new N with its run so far, so a lower N can set the pin at that frame, and a higher N makes the run wait for more frames.
   * - ``WAKE_CONFIRM`` written in the cycle of a frame's decision (7.3)
     - That frame is judged with the old value. The new value applies from the next frame. Seen from SPI, the order of a write during ``STATUS.BUSY`` and the decision is free.
   * - A write of 1 to bit s of ``WAKE`` in the cycle of the decision of a frame of stream s
     - If the frame's run reaches N, the bit is 1 afterwards. Otherwise the write clears it, and the frame still counts in the run. Seen from SPI, the order of a write during ``STATUS.BUSY`` and the decision is free.
   * - A write of 1 to bit s of ``WAKE_MISSED`` in the cycle of a frame of stream s that sets it (7.3)
     - The bit is 1 afterwards: the new missed wake wins. A write of 1 to the other bits clears them in that cycle.
   * - A write of 1 to bit s of ``WAKE`` in the cycle of a decision that sets it while it is 1
     - ``WAKE`` bit s is 1 afterwards with the new wake, and ``WAKE_MISSED`` bit s keeps its value, since the host has serviced the earlier wake. Seen from SPI, the order of a write during ``STATUS.BUSY`` and the decision is free, so the bit may also be set.
   * - ``CONTROL.CLEAR`` written while ``WAKE_MISSED`` has bits set
     - The clear keeps ``WAKE_MISSED``. A frame whose decision is made before the clear starts can still set a bit.
   * - Memory test, and ``rst_n``, with ``WAKE_MISSED`` bits set
     - The memory test keeps ``WAKE_MISSED``, and a dropped frame sets no bit. ``rst_n`` sets every bit to 0, and a read in the first access after it returns 0.
   * - Frames of two streams interleaved
     - Each stream counts only its own frames, and a frame of one stream neither extends nor ends the run of another.
   * - Memory test started during traffic
     - The frame in progress and all pending frames are dropped without a wake decision, ``PENDING`` is cleared, and the engine is held idle until the test ends. The clear that follows the test sets every run to 0. ``WAKE``, the wake pins, ``WAKE_HITS`` and ``WAKE_CONFIRM`` keep their values, and so do the counters. Commits are ignored during the test, so ``PENDING`` stays 0 and no ``OVERRUN`` bit is set. Host memory accesses are acknowledged, do nothing and read 0, and so does a read that is in flight when the test starts. A clear follows the test, and the host must reload every memory.
   * - Memory test whose start reaches the chip in the last cycles of a frame, within about 100 ns before its wake decision
     - The order is free. The frame is dropped without a decision, or its decision is made and sets the pin, while ``FRAMES`` does not count it. The tester starts the test between frames, or while ``STATUS.BUSY`` is 0.
   * - ``rst_n`` during an SPI transaction
     - The transaction is ignored from then on (section 3).
   * - ``rst_n`` during a run
     - Every run, ``WAKE_CONFIRM``, ``WAKE`` and the wake pins return to 0. The first frame of a stream after the reset starts a new run.
   * - ``rst_n`` during a memory test
     - The test stops. Its result reads as not done. A ``rst_n`` during a Capture-DR of the BIST register can capture a mixed result.
   * - ``jtag_trst_n`` during a memory test
     - The test runs to its end. The result is kept.
   * - A memory test started through the TAP in the ``jtag_tck`` cycle in which ``rst_n`` ends
     - The start may be lost. The tester starts the test at least one ``jtag_tck`` period after ``rst_n`` rises.

8 Test
======

This chapter gives the tester everything needed for scan and for the
memory test without the RTL: the straps, the clocks, the chains, the
instructions and registers of the test access port, and the sequence that
runs the memory test. Each die has its own chain list, position by
position, generated from its stitched layout (section 8.2). The figures
below are taken from the RTL, the bench (``tb/``) and the chain file of
the die, and were measured on the routed netlist (run record
``runs/test_handoff.rst``).

8.1 Modes and straps
--------------------

The chip has two test uses, with the pin levels below. ``test_mode`` is a
static strap: it is set before the clocks start and is not changed while
they run. In functional use ``test_mode`` and ``scan_en`` are 0.

.. table:: Pin levels in test

   =================  ====================================  ============================================
   Pin                Scan (shift and capture)              Memory test
   =================  ====================================  ============================================
   ``test_mode``      1                                     0
   ``scan_en``        1 to shift, 0 for a capture cycle     0
   ``clk``            40 ns (25 MHz), the same waveform     10 ns (100 MHz), or 9.09 ns (110 MHz) on
                      as ``spi_sck``                        ``kws_chip``, running from the start of
                                                            the test until the result is read
   ``spi_sck``        40 ns, in phase with ``clk``          0 (or any SPI traffic)
   ``rst_n``          Low at least 50 ns with the clocks    1 for the whole test. Low stops it and
                      stopped, then 1 for shift and         clears the result (section 7.4)
                      capture
   ``spi_cs_n``       1                                     1 (or any SPI traffic)
   ``jtag_trst_n``    0: the TAP is held in reset,          Low at least 100 ns, then 1 with
                      ``jtag_tdo`` at high impedance        ``jtag_tms`` at 1
   ``jtag_tck``       0                                     100 ns (10 MHz) or slower
   ``jtag_tms``       1                                     As in section 8.6
   ``jtag_tdi``       0                                     As in section 8.6
   ``scan_in[7:0]``   Chain data, valid 16 ns after a       0
                      rising edge of ``clk``
   ``scan_out[7:0]``  Read in the last 20 ns before the     0
                      next rising edge of ``clk``
   =================  ====================================  ============================================

With ``test_mode`` at 1, every asynchronous reset of the core is taken
straight from ``rst_n``: the reset synchronizer is bypassed, and
``spi_cs_n`` neither clears the SPI flops nor sets the framing flag, so
one pin resets every scan flop. ``rst_n`` is changed only while the
clocks are stopped. ``scan_out[i]`` is the last flop of chain i through an
AND gate with ``test_mode``, so it reads 0 in functional use.

8.2 Scan chains
---------------

Every flop outside the TAP is a scan flop (``sg13g2_sdfrbpq_1`` or
``_2``, and one ``sg13g2_sdfbbp_1``) on one of eight chains, from
``scan_in[i]`` to ``scan_out[i]``. The TAP's flops are on no chain.

The chains are stitched in placement order, so their order, and with it
their lengths, may differ between the two dies and between releases.
Each die has its own chain list, generated from its layout. The
L-shaped layouts of releases 3.0 and 3.1 read the same codes but have
different chain orders. The tester tells
the dies apart by the part number of the IDCODE register, ``0x4B57`` for
``kws_chip`` and ``0x4B58`` for ``kws_chip_rect``, and the release by its
version (sections 6.1 and 8.3), and then uses the chain list of that die
and release. The lists are generated from the final layout of each die
into the files below, of release 3.2 for both dies.

.. table:: Chain lists

   =================  ==================  ============================  ==================================
   Die                IDCODE part number  Chain list                    Generated by
   =================  ==================  ============================  ==================================
   ``kws_chip``       ``0x4B57``          ``doc/scan_chains.rst``       ``make doc-scan``
   ``kws_chip_rect``  ``0x4B58``          ``doc/scan_chains_rect.rst``  ``make DIE=kws_chip_rect doc-scan``
   =================  ==================  ============================  ==================================

Each list gives, for every chain, its flops in shift order with their
clock, edge, reset state and place, its lockup latches, its shift cycles
and its head and tail flops. The lists of earlier releases stand in the
commits that hold them: those of releases 1.1 and 1.2 in ``da8480e`` and
``4ed252d``, those of releases 2.0 and 2.1 in ``9e1d167``, that of
release 3.0's L-shaped die in ``598e847``, that of release 3.0's
rectangular die in ``a53bc60``, and that of release 3.1 in ``11910de``.

The chains hold the spare flops of the spare-cell groups (specification,
section 13). The spare flops close the chains: each chain ends with the
spare flops of its part of the die, so that a change of the metal layers
that takes a spare flop into use leaves every position of the chains as
it is. The four ``WAKE_MISSED`` flags (``wake_missed`` in
``u_host_regs``) are ordinary functional flops from release 3.0 and stand
among the other functional flops. In release 2.1 they were four of the
spare flops.

Lockup latches (``sg13g2_dllrq_1``) stand where the rules of the
specification, section 8.1, place them, as in front of a falling-edge
flop (the MISO output and enable flops) that follows a rising-edge flop
of its chain. A latch is transparent while the clock of the flop ahead
is low, so the falling-edge flop behind it takes the bit that the flop
ahead held before the rising edge. Every flop therefore holds its own
bit after each clock cycle, and the shift length of each chain equals
its flop count. The chain list of each die gives its lockup latches and
their positions.

Position 0 is the flop next to ``scan_in``. A bit applied to ``scan_in``
before rising edge k leaves the chain at ``scan_out`` after rising edge
k + L - 1, where L is the shift length, and is read before edge k + L.
Before the first shift edge ``scan_out`` shows the last flop (position
L - 1). A full load or unload takes as many cycles as the longest chain
of the die, which its chain list gives. A shorter chain takes padding
bits first.

After ``rst_n`` low in test mode every flop reads 0, except the 512 flops
of the registers at the macro outputs (``dout_q`` of ``u_wgt0`` to
``u_wgt3``, ``u_hist`` and ``u_acc0`` to ``u_acc5``) and the 11 access
flags of their clock gates (``access``), which have no reset and are
unknown until a bit is shifted into them, and the spare flops, whose
reset is tied off. The ``WAKE_MISSED`` flags are reset to 0 like every
other functional register. The first full unload after a reset
therefore holds unknown bits at the positions without a reset. The
registers that reset to 1 are held inverted in a flop that clears: their
chain bit is the complement of the register. The chain list gives the
reset state of every position.

A capture cycle is one ``clk`` and ``spi_sck`` pulse with ``scan_en`` at
0 (``scan_en`` is timed as an input in capture, valid 16 ns after the
rising edge). The ``dout_q`` flops capture the SRAM outputs, which are
unknown to a pattern set that does not model the macros. The macros are
not isolated in test mode: their enables come from scan flops, so scan
can write them. Run the memory test after scan, not before.

``scan_en`` is also the test enable of every functional clock gate, the
gate of the ``WAKE_MISSED`` flags included, so in shift every gated flop
shifts. In capture these gates follow their functional enables
(specification, section 5.1), which come from scan flops: a gated flop
takes its capture value only when the loaded state opens its gate, and
holds its shifted bit otherwise. The ``WAKE_MISSED`` flags capture their
next state (section 7.3) from the loaded state of the wake logic and the
SPI bus registers when their gate opens. The gates of the spare groups
and the root gate of their branch are opened by ``test_mode``, so the
spare flops shift and capture, and a capture loads 0 into them. A
pattern generator has to model the functional gates and the spare gates
(all ``sg13g2_slgcp_1``) for this.

8.3 Test access port
--------------------

The TAP follows IEEE 1149.1 without a boundary register. It is clocked by
``jtag_tck`` and reset by ``jtag_trst_n``. ``jtag_tdo`` changes on the
falling edge of ``jtag_tck`` and is driven only in the Shift-IR and Shift-DR
states. ``jtag_tms`` and ``jtag_tdi`` are sampled on the rising edge. The
instruction register has 4 bits and captures ``0101``. The instruction and
data registers shift least significant bit first: the first bit shifted in
on ``jtag_tdi`` ends in bit 0, and bit 0 of the captured value is the first
bit out on ``jtag_tdo``. The instruction and data registers are updated on
the rising edge of ``jtag_tck`` that leaves Update-IR or Update-DR.

.. table:: Instructions

   ==========  ========  ========  ===================================================
   Name        Code      DR bits   Data register
   ==========  ========  ========  ===================================================
   IDCODE      ``0001``  32        Identification code, selected after reset
   BIST        ``1000``  123       Memory test control and result
   SETUP       ``1001``  11        Memory test configuration
   BYPASS      ``1111``  1         Captures 0
   ==========  ========  ========  ===================================================

Codes are written with bit 3 on the left, so BIST is shifted in as 0, 0,
0, 1. Every other code selects the bypass register. ``jtag_trst_n`` and
the Test-Logic-Reset state select IDCODE. The IDCODE register captures
the fields below, which are those of release 3.2. The two dies differ
only in the part number, which is set when the die is synthesized. On
both dies the version comes from metal-programmable revision cells, like
``REVISION``, and so does the manufacturer identity. Its value of 0 is
the integrator's to replace, and from release 2.0 on it can be set in
the metal layers alone. Earlier releases read the versions of section
6.1.

.. table:: IDCODE register of release 3.2

   ========  =====================  ==================  ===================
   Bits      Field                  ``kws_chip``        ``kws_chip_rect``
   ========  =====================  ==================  ===================
   31 to 28  Version                ``0x6``             ``0x6``
   27 to 12  Part number            ``0x4B57``          ``0x4B58``
   11 to 1   Manufacturer identity  ``0x000``           ``0x000``
   0         Fixed 1                1                   1
   31 to 0   Captured value         ``0x64B57001``      ``0x64B58001``
   ========  =====================  ==================  ===================

8.4 BIST register
-----------------

The macros are numbered m = 0 to 10 as below. The number is the bit of
``FAIL`` and of ``SETUP`` and the field of the failing address.

.. table:: Macros of the memory test

   =====  ==============  ==============================  =====  =============
   m      Instance        Macro                           Words  Address bits
   =====  ==============  ==============================  =====  =============
   0-3    ``u_wgt0-3``    ``RM_IHPSG13_1P_1024x64``       1024   10
   4      ``u_hist``      ``RM_IHPSG13_1P_1024x64``       1024   10
   5-10   ``u_acc0-5``    ``RM_IHPSG13_2P_256x32``        256    8 (bits 9:8 read 0)
   =====  ==============  ==============================  =====  =============

.. table:: BIST data register, 123 bits, bit 0 shifted first

   ============  ========================================================================
   Bits          Content
   ============  ========================================================================
   0             Capture: ``DONE``. Update: 1 starts a test with the macros of
                 ``SETUP``, unless one is running; 0 does nothing
   1             Capture: ``RUNNING``. Update: ignored
   2 to 12       Capture: ``FAIL`` of macros 0 to 10 (bit 2 + m). Update: ignored
   13 to 122     Capture: first failing address of macro m in bits 13+10m (least
                 significant) to 22+10m, 0 when it has not failed. Update: ignored
   ============  ========================================================================

``DONE`` and ``RUNNING`` are captured through synchronizers. Bits 2 to 122
capture 0 unless the synchronized ``DONE`` is 1. For example, ``u_wgt2``
(m = 2) reports ``FAIL`` in bit 4 and its address in bits 33 to 42, and
``u_acc4`` (m = 9) in bit 11 and bits 103 to 112.

Update takes bit 0 of the whole register. A scan of fewer than 123 bits
leaves a captured bit there: after n shifts, bit 0 holds captured bit n,
so a scan of two bits puts ``FAIL`` of macro 0 into the start bit. Read
the register with scans of 123 zeros, so that no update can start a test.

8.5 SETUP register
------------------

.. table:: SETUP data register, 11 bits, bit 0 shifted first

   ========  ==========================================================================
   Bits      Content
   ========  ==========================================================================
   0 to 3    1 includes ``u_wgt0`` to ``u_wgt3`` in the next test
   4         1 includes ``u_hist``
   5 to 10   1 includes ``u_acc0`` to ``u_acc5``
   ========  ==========================================================================

Capture loads the current value and Update writes the shifted one.
``jtag_trst_n`` sets it to all ones (``0x7FF``). The Test-Logic-Reset
state reached through ``jtag_tms`` leaves it as it is, and so does
``rst_n``. Its value is taken when a test starts. A macro that is left
out is not accessed and reports no failure.

8.6 Running the memory test
---------------------------

A test runs the following March C- elements on every selected macro at
once, at the ``clk`` rate:

1. write 0 upwards,
2. read 0 and write 1 upwards,
3. read 1 and write 0 upwards,
4. read 0 and write 1 downwards,
5. read 1 and write 0 downwards,
6. read 0.

The two-port macros write through port B and read through port A. One
address counter drives every macro, and the two-port macros sit out
addresses 256 to 1023. The test leaves every tested word at 0, and the
clear of section 7.1 follows it. ``STATUS.BIST`` (``0x03``, bit 2) reads 1
over SPI while it runs. The tester runs it as follows, with ``clk``
running at 10 ns (or 9.09 ns) and every TAP sequence starting and ending in
Run-Test/Idle. A TMS sequence is given in the order of the ``jtag_tck``
cycles.

1. Reset the chip: ``rst_n`` low for at least 50 ns, then high. Wait at
   least one ``jtag_tck`` period.
2. Reset the TAP: ``jtag_trst_n`` low for at least 100 ns with ``jtag_tms``
   at 1, then high, then one cycle with ``jtag_tms`` at 0 (Run-Test/Idle).
3. Optional, to test fewer macros: IR scan of SETUP (``1001``), then a DR
   scan of 11 bits with the mask, bit 0 first.
4. IR scan of BIST (``1000``).
5. DR scan of 123 bits: a 1 first, then 122 zeros. The test request leaves
   on the Update-DR edge.
6. Wait, then read: DR scans of 123 zeros until bit 0 (``DONE``) is 1. The
   result is complete in the same scan: ``RUNNING`` 0, the ``FAIL`` bits and
   the failing addresses. Any ``FAIL`` bit at 1 fails the part.

.. table:: TAP sequences from Run-Test/Idle

   ==============  ==============================================  =========================
   Sequence        ``jtag_tms``                                    ``jtag_tck`` cycles
   ==============  ==============================================  =========================
   IR scan         1, 1, 0, 0, then 0, 0, 0, 1 with the four       10
                   code bits on ``jtag_tdi`` (bit 0 first), then
                   1, 0
   DR scan, n      1, 0, 0, then n - 1 zeros and a 1 with the n    n + 5: 128 for BIST,
   bits            data bits on ``jtag_tdi`` (bit 0 first), then   16 for SETUP
                   1, 0
   ==============  ==============================================  =========================

In a DR scan the captured bit 0 is on ``jtag_tdo`` in the cycle of the
first data bit, and is read at its rising edge. In the IR scan the four
bits read are the captured ``0101``, bit 0 first.

.. table:: Memory test length

   ==================================================  ====================================
   Span                                                Cycles
   ==================================================  ====================================
   Operations: ten a word over 1024 addresses          10,240 ``clk``
   Test, from its start in the ``clk`` domain to       10,244 ``clk``
   ``DONE``
   Update-DR to a capture of ``DONE`` at 1, at most:   10,284 ``clk`` at 10 ns, 10,288 at
   the test, 3.5 ``jtag_tck`` periods and 5 ``clk``    9.09 ns
   cycles of synchronizers and start
   Same, measured by the bench                         10,285 ``clk`` at 10 ns, 10,314 at
                                                       9.09 ns (poll resolution of
                                                       7 ``jtag_tck`` periods)
   Limit of the specification                          12,000 ``clk``
   ==================================================  ====================================

At 10 ns and 100 ns the test takes 102.4 us, or 1,025 ``jtag_tck``
periods, and at 9.09 ns 93.1 us. A tester that waits 1,100 ``jtag_tck`` cycles in Run-Test/Idle
after the Update-DR of step 5 finds ``DONE`` at 1 in its first read. A
test is ignored while one runs, ``DONE`` stays 1 until the next start or
``rst_n``, and a ``jtag_trst_n`` during a test lets it finish with its
result kept.
