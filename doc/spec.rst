.. ------------------------------------------------------------------
.. spec.rst    Neman-KWS design specification
.. ------------------------------------------------------------------

==========================================
Neman-KWS specification
==========================================

1 Design
========

Neman-KWS is a four-stream always-on keyword and event detector in IHP
SG13G2. A host codec writes 40 log-mel features per stream every 10 ms over
SPI. A delta temporal-convolution network processes only the features that
changed, and each stream drives a wake pin when a keyword or event class is
detected. ``clk`` runs at 100 MHz at the slow corner (1.08 V, 125 C).
From release 3.1 the L-shaped die is laid out for 110 MHz as well and
timed at both clocks, with one open miss at 110 MHz (section 14).

Release 3.0 is built as two dies from one RTL and one flow: ``kws_chip``,
whose core is L-shaped, and ``kws_chip_rect``, a derivative with a
rectangular core. The two differ only in the core outline and in the part
number of the IDCODE register (interface, section 8.3). They have the
same function, pads and pad order. Each die is one flat level holding the
56-pad ring, the core ``kws_core`` and 11 SRAM macros. Where this document
gives a floorplan figure without naming the die, it is that of
``kws_chip``, and section 9.5 gives the floorplan of ``kws_chip_rect``.

2 Processing
============

2.1 Network
-----------

The network has four causal convolution layers and an output layer. Inputs
of layer 0 are unsigned 8-bit features. Weights are signed 8-bit, deltas
signed 9-bit and accumulators signed 24-bit, wrapping modulo 2^24.

.. table:: Layers

   =====  ======  =======  ======  ========  =============  =======  =============
   Layer  Inputs  Outputs  Kernel  Dilation  Weight words   Groups   Ring slots
   =====  ======  =======  ======  ========  =============  =======  =============
   L0     40      48       3       1         720            5        4
   L1     48      48       3       2         864            6        6
   L2     48      48       3       4         864            6        10
   L3     48      48       3       8         864            6        18
   L4     48      16       1       --        96             6        2
   =====  ======  =======  ======  ========  =============  =======  =============

A group is eight consecutive input channels, the unit of one history word.

2.2 Delta update
----------------

Every stream s keeps, for every layer l, the last transmitted value x̂ of
each input channel, in a ring of history words with one slot per frame.
The encoder of layer l compares the layer input x with x̂ of the previous
frame. Channel i is transmitted in frame t when ``|x - x̂| > θl``
(``THRESHOLD`` l). It then sends ``Δ = x - x̂`` and sets ``x̂ = x``.
Otherwise x̂ keeps its value. The new x̂ is written to the ring slot of
frame t.

The accumulator of every output channel always equals the bias plus the
convolution of x̂, so a transmitted delta is applied once at each tap::

    acc[t] = acc[t-1] + W0·Δ[t] + W1·Δ[t-d] + W2·Δ[t-2d]

Tap 0 is applied in the frame in which the delta is made. Taps 1 and 2 are
replayed d and 2d frames later, and the replayed delta is rebuilt from the
ring as ``x̂[t-kd] - x̂[t-kd-1]`` for tap k. Each replayed channel whose
rebuilt delta is not zero gives one column.

A column is one delta at one tap of one input channel. It adds the
product of the delta and one weight to every output of the layer, in
ceil(outputs / 8) beats of eight lanes.

2.3 Activity record and skipped layers
--------------------------------------

For every stream and each of layers 0 to 3, an activity record holds one
bit for each of the last 2d frames: 1 when the layer transmitted at least
one delta at tap 0 in that frame. Tap k of layer l is replayed in frame t
only if the record bit of frame t-kd is 1. Frames before the first frame
after a clear count as 0.

Layer 0 always runs its compare pass. A layer l of 1 to 4 runs its compare
pass in frame t only if layer l-1 issued at least one column in frame t,
or the layer is marked for a full compare. A column counts here when it is
pushed into the queue of layer l-1, at any tap. Otherwise the input of
layer l cannot have changed since its last compare, and no channel can
pass the threshold. The layer then copies the x̂ row of slot t-1 into
slot t, sends no tap-0 delta, and records 0 for the frame. Its replays
still run as their record bits say.

The full-compare marks are kept for each stream and layer. A clear sets
all of them, and so does a host write of a threshold, a scale, a shift or
byte 0, 1 or 2 of an accumulator. The marks of a stream are copied and
cleared when a frame of that stream starts. A layer compares if its copied
mark or its live mark is set, so a write during a frame affects the layers
of that frame that start after it and every layer of the stream's next
frame.

Every frame writes every group of every layer's ring slot, skipped or not,
so a replay never reads a slot left from an older frame.

2.4 Activation and wake decision
--------------------------------

The input of layer l+1 is the activation of the accumulators of layer l::

    y = min(127, (max(acc, 0) · SCALE_l) >> SHIFT_l)

with the product taken as an unsigned 31-bit number. Layer 4 has no
activation. Its 16 accumulators are the class scores of the stream, and
the wake decision of the interface, section 7.3, follows layer 4 in every
frame.

2.5 Order of work
-----------------

The sequencer serves one frame at a time. For a frame of stream s at
frame count t, the encoder runs three passes for each layer in turn, one
group at a time in ascending order, and pushes the columns into the queue
of the layer.

1. Replay pass for tap 1, then for tap 2 (layers 0 to 3), if their record
   bits are set. Each group reads slots t-kd and t-kd-1 and queues the
   non-zero rebuilt deltas in ascending channel order.
2. Compare pass. For layer 0 the groups come from the staging area, for
   layers 1 to 4 from the activation of the previous layer. Each group
   reads slot t-1, writes slot t, and queues the tap-0 deltas of its
   channels in ascending order. A skipped layer runs a copy pass instead,
   which copies slot t-1 to slot t.

The engine takes the columns of the active layer's queue only. Layer l
ends when its passes are done, its queue is empty and no column is being
expanded into beats in stage 0. Beats still in stages 1 to 5 need no wait,
because the forward window of section 4.2 covers them. Layer l+1 then
becomes active, makes its skip decision and, if it compares, issues the
six row reads of layer l for the activation. Its compare pass waits until
the six activation rows are written.

The encoder works up to one layer ahead of the engine. When the compare
pass of layer l ends, the replay passes of layer l+1 start at once and
fill queue l+1 while the engine still drains queue l. Layer 0 starts its
replay passes when the frame starts. After layer 4 the wake decision is
made, the frame count of stream s increases by one and the next stream is
served.

The compare pass of layer 0 latches the features of each group when it
issues the group's history read. ``PENDING`` is cleared when the history
word of the last group arrives (the interface, section 7.2).

All sums are modulo 2^24, so the result does not depend on the order in
which columns are applied.

3 Memories
==========

The 11 macros and their contents are listed below.

.. table:: Macros

   ========================  ====================================  ======================================================
   Instance                  Macro                                 Content
   ========================  ====================================  ======================================================
   ``u_wgt0``                ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  L0 weights, words 0 to 719, and L4 weights, 720 to 815
   ``u_wgt1`` to ``u_wgt3``  ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  L1 to L3 weights, words 0 to 863
   ``u_hist``                ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  History rings, 256 words for each stream
   ``u_acc0`` to ``u_acc5``  ``RM_IHPSG13_2P_256x32_c2_bm_bist``   Accumulators, bits 32m+31 to 32m of each row
   ========================  ====================================  ======================================================

3.1 Weights
-----------

A weight word holds the weights of eight consecutive outputs of one input
channel at one tap. For layer l with Cin inputs and G output groups (6, or
2 for L4), the weight of input i, tap k and output o is byte ``o mod 8``
of word::

    base_l + (k · Cin + i) · G + floor(o / 8)

with base 0 for L0 to L3 (each in its own bank) and 720 for L4 in bank 0.

3.2 History
-----------

A history word holds x̂ of eight consecutive channels of one group for one
frame, channel 8g+j in byte j. The ring of layer l of stream s starts at
word ``256·s + H_l`` with H = 0, 20, 56, 116, 224 for L0 to L4, and the
word of group g for frame t is::

    256·s + H_l + (t mod S_l) · N_l + g

where S_l is the number of ring slots (2d+2, or 2 for L4) and N_l the number
of groups (5 for L0, 6 otherwise). Each stream uses 236 of its 256 words.

3.3 Accumulators
----------------

An accumulator row holds the accumulators of eight outputs of one stream
and layer, output 8g+n in lane n, bits 24n+23 to 24n of the 192-bit row.
Row ``32·s + R_l + g`` holds group g of layer l, with R = 0, 6, 12, 18, 24
for L0 to L4. Each stream uses 26 rows. Port A of each accumulator macro
only reads and port B only writes.

4 Engine pipeline and throughput
================================

4.1 Pipeline
------------

The engine owns the functional ports of the four weight macros and both
ports of the six accumulator macros. It issues one beat a cycle. A beat
reads one weight word and one accumulator row, adds eight products to the
row and writes the row back. A column of section 2.2 becomes G beats (6, or
2 for L4), one for each output group, issued in consecutive slots, and the
first beat of the next column follows in the next slot without a gap. The
stages of a beat are listed below.

.. table:: Engine stages

   =====  =====================================================================
   Stage  Work
   =====  =====================================================================
   0      Select the work of the slot. A host access comes first, then a row
          read for the activation or the wake decision, then the next beat of
          the current column or a new column from the queue of the active layer
   1      Registers drive the inputs of the weight macro of the layer (bank 0
          for L0 and L4), which is read at the end of the stage
   2      Registers drive the row address to port A of the six accumulator
          macros, one cycle after the weight read. The weight word is captured
          in the register at the macro pins
   3      The weight word of the layer's bank is selected from the registered
          macro outputs and feeds eight signed 8 by 9-bit multipliers with
          registered 17-bit products. The forward-match flags are computed
          (4.2), and the row is captured in the register at the macro pins
   4      One-hot select of the newest value of the row, then a 24-bit add in
          each lane. A host accumulator write replaces its byte here
   5      The sum register drives port B of the six accumulator macros
   =====  =====================================================================

The row read is issued one cycle after the weight read, so the row and the
products arrive in stage 4 together. Every macro output is registered at
the macro pins with no logic in between, because a read of a 1024x64
macro takes 7.3 ns of the 10 ns period at the slow corner in the macro
timing model. Between two registers the logic is kept to about 25 gate
levels.

A delta leaves its queue in stage 0 and its first row is written in stage
5, five cycles later. The limit is seven cycles.

4.2 Forwarding
--------------

A row read issued in stage 2 misses the writes of the three beats ahead of
it. Two of them write in later cycles, and the third writes in the same
cycle as the read, which returns undefined data from the macro. The engine
therefore keeps a forward window of three entries, each holding the row
address and the 192-bit sum of one write. The entries are the sum
register of stage 5 and the two writes before it. In stage 3 each beat
compares its row with the beat in stage 4, the sum register and the newer
of the two older entries. These are the three writes that the window
holds when the beat reaches stage 4, where the newest match replaces the
data read from the macro.
Host reads and row reads write nothing and never match.

A row comes back within the window when one of the three slots ahead of a
beat wrote the same row. This happens in L4, whose two-beat columns
alternate between two rows, so the same row is hit every second beat. It
also happens when a host access or a row read meets a row still in flight.
At six beats a column, the last write of a row has reached the macro
before the row is read again.

4.3 Host accesses and row reads
-------------------------------

A host access to a weight or accumulator memory takes the engine slot in
the cycle in which its request arrives, and stage 0 issues no column beat
in that slot. A weight access uses the weight port in stage 1 of that
slot, and a weight write changes only the addressed byte through the byte
mask. A write is acknowledged at once, and a read returns its byte about 5
to 7 cycles after the request.

An accumulator access is a beat of its own. It reads the row through port
A with forwarding like any beat. In stage 4 a write merges the host byte
into the row, and a read takes the addressed byte from the sum register
in stage 5. A write is written in stage 5 with the byte mask of that byte
only, and the forward window holds the merged full row. Later beats therefore add to the value that the host
wrote, a beat that read the row earlier cannot overwrite it, and a host
read includes every write in flight. A read writes nothing. A host access
is answered within 15 ``clk`` cycles.

The encoder owns the functional port of ``u_hist``. A host access to the
history takes the next history cycle, and the encoder waits one cycle.

A row read is a beat that reads a row with forwarding and delivers the
192-bit row in stage 5 without a write. When a layer l of 1 to 4 becomes
active and runs its compare pass, the sequencer issues the six row reads
of layer l-1, spaced 8 cycles apart. Row reads have priority in stage 0,
and the replay columns of layer l fill the slots between them. The
activation is serial. It takes one lane a cycle through one 23 by 8-bit
multiplier and writes a buffer of 48 7-bit values, which the encoder
reads one group at a time. ``SCALE`` and ``SHIFT`` are taken when each row
arrives. Layer 0 takes its input from the feature staging registers.
After layer 4, two row reads deliver the 16 class scores to the wake
decision.

The row reads of a layer follow its last beat at fixed distances. A
layer ends in the cycle after stage 0 of its last beat if its passes are
done and its queue is empty by then. The next layer becomes active in the
following cycle, and its row reads are requested one cycle later. The
first row read takes stage 0 in the cycle after the request, unless a
host access takes that slot. The first row read for the activation
therefore follows the last beat of a layer that ends on its queue by
exactly 4 slots, and the first row read of the wake decision follows the
last beat of layer 4 by exactly 3 slots. Neither ever comes earlier. The
two row reads of the wake decision take consecutive slots.

The engine answers a host read once and a host write never.

4.4 Encoder and queues
----------------------

The encoder handles one group of eight channels at a time. It reads the
history words of the group (the data arrives two cycles after the read is
issued), compares or rebuilds the eight channels, and writes the new x̂
word in a compare or copy pass. It then pushes the deltas to be sent
(section 2.2) into the queue of the layer, one a cycle in ascending
channel order, before it starts the next group. Zero rebuilt deltas are
not pushed.

Each layer has its own 16-entry queue (``u_core.gen_queue[0]`` to
``gen_queue[4]``, instance ``u_queue``). An entry of 19 bits holds the
weight word address of the column's first beat (10 bits) and the delta
(9 bits). The encoder computes the address as ``base_l + (k · Cin + i) · G``
(section 3.1), and each later beat of the column takes the next weight
word and the next accumulator row. The encoder stalls while the queue it
fills is full. The engine takes entries only from the queue of the active
layer. The stream and layer of a column are those of the sequencer.

4.5 Throughput
--------------

The worst frame is the one in which every feature of every stream moves
past its threshold and every layer then transmits every channel at all
three taps. Each input channel then gives one column at each tap, and
each column takes one beat for each output group. The beats of one stream
are listed below.

.. table:: Beats of one stream in the worst frame

   ========  ================  ==============  =====
   Layer     Columns           Beats a column  Beats
   ========  ================  ==============  =====
   L0        40 x 3 = 120      6               720
   L1 to L3  3 x 48 x 3 = 432  6               2,592
   L4        48 x 1 = 48       2               96
   Total     600                               3,408
   ========  ================  ==============  =====

The four streams take 4 x 3,408 = 13,632 beats, which is 13,632 cycles
of the 1,000,000 cycles in 10 ms. Layer changes, row reads and the wake
decision add slots in which the engine issues no beat. The RTL simulation
of the dense scenario gave the empty slots for each frame of one stream
listed below.

.. table:: Empty engine slots of one stream-frame, RTL simulation of the dense scenario

   ===============  ===========
   Part             Empty slots
   ===============  ===========
   L0               10
   L1               16
   L2               31
   L3               61
   L4               62
   Wake decision    7
   Total            About 190
   ===============  ===========

This is about 740 slots for a frame of all four streams, which leaves the
margin to 10 ms unchanged. The replay passes of the next layer, which run
while the engine drains the current one (section 2.5), save 2,620 cycles
there. In the RTL simulation of the dense scenario the frames took 73,899
cycles with them and 76,519 without them. The sustained rate is measured by the testbench as
``COLUMN_CYCLES / COLUMNS`` (the interface, section 6) in a dense
workload. Its limit is 6.0 cycles a column.

4.6 Lane count
--------------

The engine has eight lanes (LANES = 8), so a 48-output column takes six
cycles, one row of eight accumulators a beat. A lane costs about 450
cells, so removing two would save about 900 cells (3% of the 30,000
planned) while a column would then take ceil(48 / LANES) = 8 cycles. The
RTL supports LANES = 8 only. Six or seven lanes would need a two-word
weight buffer to feed LANES weights a beat, which is not built.

5 Clocks
========

The chip has three clocks, which are asynchronous to each other. Their
periods in each mode of section 7 are listed below.

.. table:: Clocks

   =======  ============  =========================  =============================================
   Clock    Pin           Period                     Domain
   =======  ============  =========================  =============================================
   ``clk``  ``clk``       10 ns (9.09 ns in the      Everything except the SPI shifter and the TAP
                          grade of section 14),
                          40 ns in shift and
                          capture
   ``sck``  ``spi_sck``   40 ns                      SPI bit and byte counters, shift registers,
                                                     framing flag, received bytes and MISO
                                                     output. Runs only while ``spi_cs_n`` is low
   ``tck``  ``jtag_tck``  100 ns                     TAP
   =======  ============  =========================  =============================================

Timing is checked with an uncertainty of 0.3 ns for setup and 50 ps for
hold on every clock.

Every signal that crosses between domains passes a two-flop synchronizer
(``kws_sync``). Data wider than one bit is held stable by the sender and
taken by the receiver only after a toggle has passed the synchronizer.
This applies to the SPI bytes in both directions, to the start request and
macro mask of the memory test, and to its result, which the TAP captures
only when the synchronized ``DONE`` is 1. Every crossing and every
asynchronous input is bounded by a maximum delay of one ``clk`` period
(10 ns, or 9.09 ns in the grade of section 14), with hold not checked. The held data therefore settles within one period of
the fastest receiving clock, before the toggle that qualifies it has
passed the synchronizer. No path runs from the ``spi_cs_n`` pin into the
``clk`` domain, because the budget of that pin counts from ``spi_sck``.

The SPI target is split between the two domains. On the ``sck`` side a
byte count runs from 0 to 4 and stops there. At the last rising edge of
each byte the received byte is held, together with a mark that flags it
as the first byte of a transaction (section 6.5), and the byte toggle
flips. The ``clk`` side opens a transaction only on a marked byte and
drops unmarked bytes while no transaction is open. It fetches read data
one byte ahead. The first read goes out at the end of the last address
byte, and the next one at the end of every later byte. Each read
acknowledge flips the reply toggle. The transmit shifter loads a reply
only at the last rising edge of the dummy byte and of every later byte,
and a reply that is pending at the end of an earlier byte is discarded.
The reply is ready about 190 ns after a byte ends, host access of section
4.3 included, and must be there about 280 ns after it at 25 MHz SCK.

``spi_miso`` is launched by a falling-edge flop. Its enable is a second
falling-edge flop, set after a command byte of ``0x03`` while the framing
flag of section 6.5 is set, so the pad turns on at the first falling edge
after the command byte. The pad enable is this flop ANDed with the inverted ``spi_cs_n``.
The path from ``spi_cs_n`` through that gate carries a named timing
exception, because the interface keeps MISO idle during the whole command
byte.

5.1 Clock gates
---------------

Four streams at 100 frames a second keep the engine busy for a few percent
of each 10 ms, so the chip spends nearly all of its time waiting for the
next frame. In that time no register of the datapath changes, but a
register whose clock runs still draws the power of its clock pin and of
the tree above it. Release 1.0, with gates on the staging registers and
the activation buffer alone, drew 32.7 mW at idle, 81% of it in the
groups listed below (run record Power at the use rate, release 1.0).
Every register group of the ``clk`` domain whose value changes only on a
known event therefore sits behind a clock gate, and the gate is open only
in the cycles in which one of its registers can load.

Each gate is a ``kws_clock_gate`` (``sg13g2_slgcp_1``) with its test
enable on ``scan_en``, so every gated register shifts in scan shift. In
capture and in functional use the functional enable applies. A gate's
enable is computed in the cycle before the edge it passes, from the same
signals that decide the loads of its registers, and is the OR of every
condition under which one of them can change. The registers keep their
own load conditions, so an open gate never changes what a register takes.
Every valid flag, tag and macro enable of a group is itself a term of its
gate's enable, so the edge that returns it to idle is always passed. A
macro enable register therefore never stays at 1 behind a closed gate,
where it would repeat its access at every edge.
The gates of the macro read registers are the exception: a read of the
macro changes its output after the edge, so the enable comes from a
register set by that access, one cycle ahead of the load.

The gates and their enables are listed below. The register counts are
those of the release 1.0 netlist.

.. table:: Clock gates of the ``clk`` domain

   ===================  =============================  =========  =============================================  =====
   Gate                 Registers                      Flops      Enable, open in the cycle of                   Ahead
   ===================  =============================  =========  =============================================  =====
   Staging, 4           Feature staging of one stream  4 x 320    A host write into that stream's staging area   0
   Activation group, 6  Input buffer of one group      6 x 56     A scaled lane of that group                    0
   Queue, 5             One layer's delta queue,       5 x 317    A push, a pop or a flush (memory test)         0
                        entries and pointers
   Engine               Stage 0 state, stages 1 to 5,  1067       A host beat, a row read, a column beat or a    0
                        forwarding registers, host                delta at the head of the active queue, any
                        read data                                 beat in stages 1 to 5, a forwarding register
                                                                  that still marks a write, a host read answer,
                                                                  the memory test
   Macro read, 11       The read register at one       5 x 64,    An access of that macro at the last edge,      1
                        macro's pins                   6 x 32     functional or memory test
   Encoder              Pass sequence, history port,   496        A start, a clear start, any state but idle, a  0
                        read tags, compare and push               pending push, a read tag in flight, a host
                                                                  history request or its answer, the memory
                                                                  test
   Sequencer streams    Ring slots, activity records   196        The end of a clear, the settings mark of       0
                        and marks of the four streams             ``host_regs``, a frame start or a frame end
   Activation capture   Row capture, lane shift and    about 240  A row from the engine, a lane still to shift,  0
                        scale                                     a scaled lane
   Counters             Six counters and snapshots     383        A counted event, a counter clear or snapshot   0
   Settings             ``RUN``, thresholds, scales    93         A register write                               0
                        and shifts
   Wake settings        Class thresholds, wake masks,  520 (536   A register write, a class score row or, from   0
                        class hits, and from release   in 1.2)    release 1.2, the start of a clear
                        1.2 the runs and confirm
                        setting
   Missed wakes         The four ``WAKE_MISSED``       4          A wake decision cycle or a write of            0
                        flags, from release 3.0                   ``0x0E``
   Memory test          Controller, compare pipeline   197        The start pulse, the test running, a compare   0
                        and results                               still in the pipeline
   ===================  =============================  =========  =============================================  =====

A host access reaches the gated registers through the bus registers of
``host_regs``, so it opens the settings, counter or engine gate in the
cycle in which its request is presented, as in release 1.0. A clear
(``CONTROL.CLEAR``, reset or memory test) opens the encoder gate for the
1,024 cycles of the history clear and the sequencer's stream gate at its
end. A delta is pushed in a cycle in which the queue's gate is open,
because the push itself opens it, and the engine's gate is open whenever
the head of the active queue holds a delta. The memory test opens the
engine, encoder and queue gates for the whole test through the abort and
flush signals, and every macro read gate for the cycles that follow an
access.

The registers that stay on the free-running clock are the synchronizers
and reset synchronizers, the ``clk`` side of the SPI target, the bus
answer and the pulse registers of ``host_regs`` (``CONTROL.CLEAR``,
settings marks), ``PENDING`` and ``OVERRUN``, the sequencer's state
machine, the row-written flag of the activation, the memory-test start
and mask registers, the wake pins with their decision flag, and the
access flags of the macro read gates. None of them loads in every cycle
while the chip waits, but each either watches an asynchronous input or
is too small to pay for a gate.

The macro clock pins are not gated. The macros' Liberty gives no clock
energy while ``A_MEN`` and ``B_MEN`` are low, and each clock pin loads the
tree with about 3.8 fF, so a gate would save almost nothing. It would
also put a gate delay and its enable path into the early macro branch of
section 10, whose lead covers the macro input hold. The wake registers
keep their early branch, free-running, for the wake port budget.

A gate sits at the root of its own subtree. After global placement each
gate is moved to the middle of the registers that it clocks, and the tree
builder builds the subtree below it and balances it against the free
registers. The settings mark is the pulse register that a write of a
threshold, scale, shift or accumulator bytes 0 to 2 sets one cycle after
the request (section 2.3), so the sequencer's gate opens on the pulse
itself, in the cycle in which the marks load.

The enable path ends at the gate's latch, which sees the clock edge
earlier than its registers by the gate and the subtree below it, about
1.0 to 1.5 ns at the slow corner. An enable launched by a register at the
mean insertion therefore has about 10 - 0.3 - 0.3 - 1.5 = 7.9 ns, where
0.3 ns is the uncertainty and 0.3 ns the gate's setup, against about
9.4 ns for a path between registers, or 6.99 ns against 8.49 ns at the
9.09 ns of section 14. The enables are ORs of registered flags and of
the stage 0 choice of the engine, which fit that budget, with at least
1.4 ns to spare at 9.09 ns (section 14.1). Sign-off times every gate's
enable as a clock-gating check in each mode.

6 Resets
========

6.1 Reset sources
-----------------

Each of the three resets is asserted asynchronously. What each one does
when it is asserted alone is listed below.

.. table:: Effect of each reset alone

   ===================  ========================================  =======================================
   Reset                Clears                                    Leaves as they are
   ===================  ========================================  =======================================
   ``rst_n`` low        Every flop of the ``clk`` and ``sck``     The TAP controller, its instruction
                        domains, the framing flag, the held SPI   register and ``SETUP``, and every macro
                        bytes, their marks and toggles, the
                        TAP-side start request and mask of the
                        memory test, and the TAP's synchronizers
                        of ``DONE`` and ``RUNNING``
   ``jtag_trst_n`` low  The TAP controller, its instruction       The start request, a memory test in
                        register, its data shift register, its    progress and its result, and every
                        ``jtag_tdo`` flops and ``SETUP``          ``clk`` and ``sck`` flop
   ``spi_cs_n`` high    The SPI bit and byte counters, the shift  The held bytes, their marks and
                        registers, the MISO flop and the MISO     toggles, and every ``clk`` flop
                        enable. It sets the framing flag
   ===================  ========================================  =======================================

The ``clk`` domain leaves reset two ``clk`` edges after ``rst_n`` rises,
through ``kws_reset_sync``. The ``sck`` flops and the TAP-side request
leave reset as soon as ``rst_n`` rises. The request flops change only on
an Update-DR of the BIST instruction, and no byte that the ``sck`` side
passes on opens a transaction until the framing flag is set again (6.5).

Every flop has an asynchronous reset, except the registers at the macro
outputs (``dout_q`` of the macro wrappers) and the access flags of their
gates (section 5.1). A macro output is unknown until its first read, so a
reset there would add nothing. A flag gates only that register, and it
clears at the first edge in reset, since no macro port is enabled while
the chip is in reset. The session
reset of the ``sck`` side and the reset select of the ``clk`` domain are
kit muxes (``sg13g2_mux2_1``) behind the wrapper ``kws_reset_mux``, so
that synthesis cannot build them from gates that pulse when the select
and an input change together.

6.2 Minimum lengths
-------------------

The minimum lengths are given in the interface, section 3. Because each
reset is asserted asynchronously, none needs a clock edge while it is low,
and nothing has to drain. Every stage of every pipeline that a reset
reaches, and both ends of every handshake, are cleared at the same time.
The length therefore has to cover the spread of the reset net with margin
and, where a synchronizer must see the reset, the time that it takes.
``rst_n`` (50 ns) is five ``clk`` periods in ``func`` and longer than one
period of ``clk`` and ``sck`` in every mode. It reaches the TAP-side
request directly, without a synchronizer. ``jtag_trst_n`` (100 ns) is one
``tck`` period. ``spi_cs_n`` high (100 ns) acts on the ``sck`` side
alone, where it clears the session flops and sets the framing flag
asynchronously. The ``clk`` side does not have to see it.

No macro port is enabled at a ``clk`` edge while ``rst_n`` is low.

6.3 Clear after reset and memory test
-------------------------------------

The accumulators hold the bias plus the convolution of x̂ (section 2.2),
and the two are kept in macros that no reset touches, while the queues,
the ring counters and the activity records are flops that ``rst_n``
clears. Without a clear, the two would disagree for good after a reset.
For example, channel 3 of L0 moves from 50 to 70, x̂ = 70 is written to
the history and a delta of 20 is queued. A reset then drops the queued
delta, and after the biases are reloaded the next feature of 70 equals the
stored x̂, so no delta is made and the accumulators stay at the bias.
Random history after power-up, and history left by a memory test that was
stopped or left ``u_hist`` out, do the same.

The chip therefore runs a clear in hardware after ``rst_n``, after every
memory test and when ``CONTROL.CLEAR`` is written. The clear writes 0 to
all 1024 history words, one word a cycle, empties the activity records,
sets every frame count to 0 and marks every layer of every stream for a
full compare. Frames can be committed during the clear but are not
processed. A clear request is a one-cycle pulse after the edge of the
write, and no frame starts in the cycle of the pulse, so a frame that
waits when the request is registered runs after the clear. This holds
for a write of ``CONTROL`` that sets ``CLEAR`` and ``RUN`` together, for
a request in the idle cycle between two frames and for one on the edge
that ends a clear. A host access to the history takes priority, and the
clear then waits one cycle. With every x̂ at 0, each accumulator must hold only
its bias, so the host writes the biases again after every clear (the
interface, section 7.1).

6.4 Memory-test request
-----------------------

The start request of the memory test crosses from ``tck`` to ``clk`` as a
held macro mask qualified by a toggle. Both ends (the toggle and mask on
the TAP side, the synchronizer and the stored copy of the toggle on the
``clk`` side) are reset by ``rst_n`` alone, never by ``jtag_trst_n`` or
the TAP state. If ``rst_n`` cleared only the ``clk`` end, the first reset
after a test would leave the toggle at 1 against a copy of 0. That looks
like a new request, and the test would overwrite every macro, weights
included. A TAP reset that cleared only the TAP end would do the same.
With both ends on ``rst_n``, no reset can start a test, and a start given
while ``rst_n`` is low is ignored.

6.5 SPI framing
---------------

The release of ``rst_n`` is not synchronized to ``spi_sck``, and a reset
that ends in the middle of a transfer restarts the bit counter inside a
byte. Without protection, a release after bit 3 of a data byte would
frame the next eight bits as a command and the rest of the data as
commands and addresses.

A flop in the ``sck`` domain (``framed``) therefore records whether the
target has seen ``spi_cs_n`` high since the last reset. It is the kit cell
``sg13g2_sdfbbp_1`` behind the wrapper ``kws_set_clear_flop``. It is set
asynchronously while ``spi_cs_n`` is high and cleared by ``rst_n``, and the
set wins when both act. The first byte after ``spi_cs_n`` falls is marked
as the start of a transaction only while ``framed`` is set, and the mark
travels with the held byte to the ``clk`` side (section 5). After a reset
released in mid-transfer, ``framed`` stays clear until ``spi_cs_n`` rises,
so no byte of that transfer is marked, no transaction opens and the MISO
enable stays off. The interface, section 3, gives the behaviour seen at
the pins.

6.6 Test mode
-------------

With ``test_mode`` at 1, every asynchronous reset is taken straight from
``rst_n``. The reset synchronizer is bypassed and ``spi_cs_n`` neither
clears the SPI flops nor sets ``framed``, so the tester controls the reset
of every scan flop from one pin.

7 Modes
=======

The chip is timed in four modes, which the timing constraints, the
sign-off configuration and its limits use under the same names. They are
listed below.

.. table:: Timing modes

   ===========  =============  ===========  =======  =======  =======  ===================================
   Mode         ``test_mode``  ``scan_en``  ``clk``  ``sck``  ``tck``  Use
   ===========  =============  ===========  =======  =======  =======  ===================================
   ``func``     0              0            10 ns    40 ns    100 ns   Normal operation
   ``bist``     0              0            10 ns    40 ns    100 ns   Memory test, macros driven through
                                                                       their BIST ports
   ``shift``    1              1            40 ns    40 ns    100 ns   Scan shift, ``clk`` and ``spi_sck``
                                                                       in phase
   ``capture``  1              timed input  40 ns    40 ns    100 ns   Scan capture
   ===========  =============  ===========  =======  =======  =======  ===================================

In the 110 MHz grade of the L-shaped die (section 14), ``clk`` is 9.09 ns
in ``func`` and ``bist``, and every crossing is bounded to 9.09 ns in
every mode.

8 Test
======

8.1 Scan
--------

Every flop outside the TAP is a scan flop on one of eight chains, from
``scan_in[i]`` to ``scan_out[i]``. Scan is inserted into the synthesized
netlist by the flow, and the scan ports already stand in the RTL. The
chains follow these rules:

* The chains are balanced within one flop and stitched in placement order
  after global placement.
* Where a chain passes between the ``clk`` and ``sck`` domains, it passes
  through a lockup latch (``sg13g2_dllrq_1``).
* A falling-edge flop (the MISO output and enable flops) that follows a
  rising-edge flop of its chain is placed behind a lockup latch, which
  holds the bit of the flop ahead for half a cycle, so that every flop of
  a chain holds its own bit after each shift.
* No chain ends on the first stage of a synchronizer, because the route to
  the ``scan_out`` pad would load the node that has to resolve
  metastability.
* Clock gates are ``sg13g2_slgcp_1`` cells with the test enable driven by
  ``scan_en``, so every gated register shifts. Section 5.1 lists them. A
  gated register takes its data at the rising edge of ``clk``, as every
  other register of the domain does, and in capture its gate follows its
  functional enable, which comes from scan flops. The gates of the spare
  flops are opened by ``test_mode`` and by the spare clock net instead,
  and the spare flops close the chains (section 13.3). In release 2.1
  four of them held the ``WAKE_MISSED`` flags (section 13.7). From
  release 3.0 the flags are functional flops behind a gate of section
  5.1, and every spare flop is free for a change.
* ``scan_out`` is gated by ``test_mode`` and stays at 0 in functional use.

8.2 Memory test
---------------

The memory test runs March C- on all 11 macros at once through their BIST
ports at 100 MHz, and at 110 MHz in the grade of section 14. The elements and the register that starts the test and
returns the result are given in the interface, section 8. Each element
takes one or two operations a word, ten a word in all. One address
counter drives every macro. The two-port macros follow it and sit out
addresses 256 to 1023, so every macro finishes in the same cycle. The
operation cycles are listed below.

.. table:: Memory test length

   ============  =====  ==========  ================
   Macros        Words  Operations  Operation cycles
   ============  =====  ==========  ================
   Five 1024x64  1024   10,240      10,240
   Six 256x32    256    2,560       10,240
   ============  =====  ==========  ================

The compares are registered before the result, and the result is complete
four cycles after the last operation. This gives the run length of the
interface, section 8, which must stay under 12,000 ``clk`` cycles. The
two-port macros are written through port B and read through port A, as in
functional use. Each macro reports its own failure and its first failing
address, and a macro left out by ``SETUP`` reports no failure. A test
leaves every tested word at 0, and the clear of section 6.3 follows it.

The test starts on the edge of the synchronized request toggle of section
6.4. The mask is captured on that edge, and the start pulse follows one
cycle later. The test copies the mask when it starts and ignores a start
while it runs. The datapath is held while the test starts, runs or has its
BIST enable set. The queues are emptied, the frame in progress is dropped
and host memory accesses do nothing (the interface, section 7.4).

8.3 Test access port
--------------------

The TAP is an IEEE 1149.1 controller in the ``tck`` domain with the IDCODE,
BYPASS, BIST and SETUP instructions of the interface, section 8. It has no
boundary register. Its flops are not on the scan chains. Its synchronizers
of ``DONE`` and ``RUNNING`` and the start request are reset by ``rst_n``
(section 6.1).

9 Floorplan
===========

Sections 9.1 to 9.4 give the floorplan of ``kws_chip``. Section 9.5 gives
that of ``kws_chip_rect`` and the points where it differs.

9.1 Outline
-----------

The core is L-shaped. Its south-east corner, a third of the width and of
the height, stays empty for a variant with a microphone ADC. The sizes
below are those of the first floorplan, derived from the area estimate of
section 11 and the macro sizes. They will be set again from the first
synthesis at 53% utilization.

.. table:: First floorplan

   =================  ===================  =========================================
   Item               Size                 Derivation
   =================  ===================  =========================================
   Core area          4.62 mm2             Placed area of section 11 at 53%
   Core bounding box  2460 x 2115 um       The L covers 8/9 of the box
   Notch              820 x 705 um         One third of each side, at the south-east
   West arm           1640 um wide         Two 1024x64 macros (2 x 784.5 um) and
                                           19 south signal pads (19 x 80 um)
   North edge         2460 um              Three 1024x64 macros (3 x 784.5 um)
   Margin             370 um on each side  Seal ring, bond pads outside the 180 um
                                           I/O cells and spacing (270 to 320 um),
                                           and the core ring (35 to 50 um)
   Die                3200 x 2855 um       Core bounding box plus two margins
   =================  ===================  =========================================

The flow sets the outline from the synthesized netlist, with room for
the scan flops and 8% of repair, so that cells and macros fill 53% of the
L-shaped core after placement. The outline as built is listed below; the
figures come from the placement stage of the flow at commit ``7a4d70f``.

.. table:: Floorplan as built

   =================  ===================  =========================================
   Item               Size                 Note
   =================  ===================  =========================================
   Core area          5.05 mm2             L-shaped, notch excluded
   Core bounding box  2569.9 x 2211.3 um   From (370.1, 370.4) um
   Notch              856.3 x 737.1 um     At the south-east
   Die                3312 x 2952 um       370 um margins, rounded up to the
                                           grid; 9.777 mm2 against the 9.78 mm2 goal
   Utilization        52.90% placed        53.5% with the tree, repair and hold
                                           cells of the final layout
   =================  ===================  =========================================

9.2 Pads
--------

The pad sides are those of the previous part, and the pads are assigned as
below.

.. table:: Pad sides

   =====  ============================================  =================================
   Side   Signal pads                                   Placement
   =====  ============================================  =================================
   North  ``spi_sck``, ``spi_cs_n``, ``spi_mosi``,      Above the host interface
          ``spi_miso``, ``wake[3:0]``
   West   ``jtag_tck``, ``jtag_trst_n``, ``jtag_tms``,  Beside the TAP
          ``jtag_tdi``, ``jtag_tdo``, ``rst_n``
   South  ``clk``, ``scan_in[7:0]``, ``scan_en``,       In front of the west arm, ``clk``
          ``test_mode``, ``scan_out[7:0]``              at the west end
   East   None                                          Supply pads only
   =====  ============================================  =================================

The six VDD, six VSS and eleven I/O supply pads are spread so that every
side has at least one of each kind. On the south side they face the notch.

9.3 Macros
----------

The macros stand along the core edges with their pin edges facing inward,
and the logic fills the interior. The accumulator macros are the
exception. They form two facing rows of three directly under the north
row of weight macros, and the accumulate datapath fills the channel
between them. The placement is listed below.

.. table:: Macro placement

   ========================  ====================================  =======================
   Macros                    Place                                 Pins face
   ========================  ====================================  =======================
   ``u_hist``, ``u_wgt0``    South edge of the west arm            North
   ``u_wgt1`` to ``u_wgt3``  North edge                            South
   ``u_acc0`` to ``u_acc2``  Row under the weight row, 82 um band  South, into the channel
   ``u_acc3`` to ``u_acc5``  Row 173 um below it                   North, into the channel
   ========================  ====================================  =======================

Signals are routed on Metal1 to Metal5, and the macros block Metal1 to
Metal4, while Metal5 runs level, so no signal crosses a macro row
upright. The first floorplan put the two rows across the middle of the
core, where every bus between the north and south halves passed through
two 40 um gaps and global routing overflowed by 7,995 tracks. With the
rows under the weight row, only the weight buses and the north pads cross
them: each gap in the upper row (190 um) stands under a channel of the
weight row, the rows left in the gaps are removed, and the 173 um channel
holds three quarters of the engine's and the accumulators' registers.
Global routing then has no overflow (run record Placement floorplan
runs). The host interface and the wake logic lie south of the rows, the
TAP by the west pads, and the ``clk`` input at the south-west corner.

9.4 Power grid
--------------

The power grid is built from the following layers:

* a core ring on TopMetal1 and TopMetal2 that follows the L outline,
  inner corner included,
* straps on TopMetal1 and TopMetal2 across the core,
* Metal1 rails along the cell rows,
* Metal5 straps across the macros, down to their Metal4 supply pins.

TopMetal2 lines wider than 5 um keep 5 um of spacing where they run side
by side for more than 50 um (the PDK rule TM2.bR), in the ring and the
straps as well.

9.5 Rectangular die
-------------------

Release 3.0 is also built as ``kws_chip_rect``, a derivative die for
systems that do not need the ADC variant. It has the same RTL, pads and
pad order on the same sides, seal ring, bond pads and 370 um pad-ring
margin, and a rectangular core. Its part number differs (interface,
section 8.3). Without the notch the macros no longer split over two
arms, so the floorplan is planned again from the data flow. The flow and
its stage scripts are those of the L-shaped die, and the settings of
section 9.5 are read over the chip's (``flow/settings_rect.tcl``).

The core keeps the L's width of 2,571.4 um, the narrowest that holds the
north row of three weight macros with the two 109 um channels that carry
the SPI and wake pads' wires, and its height gives 53% utilization. The
derivation from the first synthesis of release 3.0 is given below.

.. table:: Outline of the rectangular die

   =====================  ==================  ==================================================
   Item                   Size                Derivation
   =====================  ==================  ==================================================
   Cells after synthesis  0.629 mm2           First synthesis of the rectangular die, 7,315 flops
   Scan flops             0.106 mm2           Plain flops to their scan twins
   Placement growth       0.050 mm2           8% of the cell area, as on the L
   Macros                 1.897 mm2           Five 1024x64 and six 256x32 macros
   Placed area            2.683 mm2           Sum of the above
   Core area              5.064 mm2           Placed area at 53%
   Core                   2571.4 x 1969.4 um  Width of the L, height rounded up to the rows
   Die                    3312 x 2710 um      Core plus two 370 um margins, rounded up:
                                              8.976 mm2 against the 9.0 mm2 goal
   =====================  ==================  ==================================================

The north part of the core is the L's north arm, with one change. The
weight row faces south, and the two accumulator rows hang under it,
facing each other across the 173 um datapath channel, with their gaps
centred under the channels of the weight row. The band between the
weight row and the upper accumulator row is 101 um, where the L has 82
um, because the L0 weight bus turns into it from the east gap. With the
L's band the first global route of the rectangle overflowed there by 80
tracks, and with 101 um by one (run record Floorplan of the rectangular
die). The stack is 884.5 um high, so the lower accumulator row ends at
y = 1,455.3 um.

The history and L0 weight memories face north from the south edge. On
the L they filled the west arm. On the rectangle the pair is centred,
with a 145.8 um channel between them, so that each memory stands under a
gap of the accumulator rows. The L0 weight bus (64 data bits) then rises
straight through the east gap into the datapath channel, 885 um, where
on the L it ran 1,150 um from the west arm. The history memory stands
under the west gap, with the delta encoder that reads and writes it in
the band above. Each end of the south edge keeps 428 um free of macros:
the south-west end takes the ``clk`` and reset entry and the TAP beside
the west pads, and the south-east end takes logic. Between the south
macros and the lower accumulator row a logic band 708 um high runs over
the whole width. It holds the encoder, queues, sequencer, activation,
host interface and memory test.

.. table:: Macro placement of the rectangular die

   ========================  ==============================  ===========  ==================
   Macros                    Lower left corner (um)          Orientation  Pins face
   ========================  ==============================  ===========  ==================
   ``u_hist``                (798.2, 370.4)                  MX           North
   ``u_wgt0``                (1,728.5, 370.4)                MX           North
   ``u_wgt1`` to ``u_wgt3``  x = 370.1, 1,263.4, 2,156.6;    R0           South
                             y = 1,999.6
   ``u_acc0`` to ``u_acc2``  x = 410.9, 1,304.2, 2,197.4;    R0           South, into the
                             y = 1,765.3                                  channel
   ``u_acc3`` to ``u_acc5``  x = 410.9, 1,304.2, 2,197.4;    MX           North, into the
                             y = 1,455.3                                  channel
   ========================  ==============================  ===========  ==================

The pads keep their sides and order (section 9.2). Each side's pads are
spread evenly over its row, since the ring runs round the whole
rectangle and every supply pad faces the core. The south row holds 24
pads at a pitch of 111 um, from ``clk`` at the south-west corner to the
supplies at its east end. The core supply pads stand on all four sides:
two VDD and two VSS on the north and east sides, one of each on the west
and south sides.

The power grid is that of section 9.4 over a rectangular ring. The clock
trunk runs from the south-west pad through the free west end of the
south edge to a root near the datapath channel, and the tree and its
branches follow section 10. The wake pads lie 242 um nearer the ``clk``
pad than on the L, since the die is that much lower. The spare groups
stand on the grid of section 13.2 over the rectangle: in each of the five
columns one group sits in the datapath channel, and four share the band
between the south edge, or the halo of a south macro, and the lower
accumulator row.

10 Clock tree
=============

The ``clk`` tree starts at the south-west pad. The register tree is
built first, with clusters of at most eight sinks, from the pad with the
34 SRAM clock pins and the four wake registers taken off the net. The
clock gates of section 5.1 are sinks of the upper tree, each placed at
the middle of its registers, and each roots a subtree of its own. The
gates' latches are clocked early on purpose and are not registers, so
insertion and skew are measured over registers only. The gate delay
lengthens the register branches and not the macro branch, so the lead of
the SRAM clock pins grows by it, and the delay cells at the root of the
register trunk are added only while the lead is short of its target. Two
branches then start at root buffers beside the pad, one for the SRAM
clock pins and one for the wake registers, and delay cells at the root of
the register trunk set the lead of the SRAM pins. The wake registers are
placed on the way from the pad to the wake logic, and their outputs cover
the rest of the distance to the north pads as data.

The builder balances a gate's short subtree with a chain of small
buffers in front of the gate, which would switch in every cycle, idle or
not. Such a chain of single-load delay cells is moved behind its gate,
where it switches only while the gate is open. From release 2.0 a third
branch starts beside the pad: the spare groups' branch, behind its own
gate (section 13.3). The targets of the tree at the slow corner are listed
below, with the figures of the final layout of release 1.1 (run record
Clock gates of release 1.1); those of release 2.0 stand in its run
record.

.. table:: Clock tree targets

   =========================================  ===================================  ==============
   Item                                       Target                               Final layout
   =========================================  ===================================  ==============
   Mean insertion delay from the ``clk`` pad  About 2 ns, limit 3.5 ns             2.86 ns
   Skew between registers                     Under 0.6 ns                         0.22 ns
   Macro clock pins                           About 0.8 ns ahead of the registers  0.84 ns
   Wake registers                             1.3 ns or less from the pad          0.97 ns
   =========================================  ===================================  ==============

The insertion limit keeps the scan port budgets of the interface, section
2. The skew limit keeps the hold repair of the shift paths, which run from
flop to flop without logic, small. Skew is measured over registers only,
since the macro clock pins are early on purpose.

The SRAM inputs need 0.85 to 1.05 ns of hold at the slow corner. Tapping
the macro clock pins about 0.8 ns ahead of the register tree covers most
of it without delay cells and gives the 7.3 ns read 0.8 ns more of the
cycle. The paths into the macro inputs lose the same time, and they start
at registers.

The wake outputs set the tightest port budget. They must be valid 4 ns
before the next ``clk`` edge, which leaves 10 - 4 - 0.3 = 5.7 ns from the
``clk`` pin. The 16 mA pad takes about 3.4 to 3.6 ns into 5 pF, derated by
5%, and the register and its route to the pad about 0.6 ns. This leaves
5.7 - 3.6 - 0.6 = 1.5 ns for the clock, so the wake clock must arrive
within about 1.3 to 1.5 ns of the pin once the clock path is derated too,
well before the mean insertion. The four wake registers take their own
early branch from the trunk, aimed at 1.3 ns or less. The sign-off
configuration lists them as port registers with their own clock offset and
this budget as the reason, and hold into them is checked at both corners.

11 Budgets
==========

The area budget below sets the outline of section 9. The macro areas come
from their abstracts, and the cell area is an estimate.

.. table:: Area

   ===============================================================  =========
   Item                                                             Area
   ===============================================================  =========
   Five 1024x64 macros (784.5 x 336.5 um)                           1.320 mm2
   Six 256x32 two-port macros (702.8 x 137.0 um)                    0.578 mm2
   About 30,000 cells after scan, clock tree and repair (estimate)  0.55 mm2
   Total placed                                                     2.45 mm2
   L-shaped core at 53% utilization                                 4.62 mm2
   ===============================================================  =========

Utilization counts the cells and the macros over the area of the L-shaped
core.

Hold buffers must stay under 8% of the cell area, about 0.044 mm2. Without
the early macro clock, the roughly 1,200 functional and BIST address and
data inputs of the macros would need about 1 ns of delay cells each, which
alone would come close to that cap.

Static IR drop must stay under 2% on each rail at 1.25 times the current of
the heaviest workload. Since the drop scales with the current, the sign-off
limit is 2% / 1.25 = 1.6% at the current of that workload. It is judged on
the heaviest of three: dense traffic on all four streams, the memory test
on all 11 macros and the scan shift. The grid is fed from six VDD and six
VSS pads spread over all sides.

Every figure in this section is an estimate until a run replaces it.

12 Sign-off
===========

The RTL of release 3.0 is frozen at commit ``8222ab7``. A later change
of the RTL needs a reason from a report, a review or a failing test.
Release 3.1 changes no RTL: the report of section 14.1 showed no path
that the layout could not close, but for the wake outputs, which no RTL
change can help without moving the pins a cycle. The RTL freeze of
release 3.1 is therefore that of release 3.0, with its one later change
(``6af4f6d``). Release 3.2 changes the sequencer's frame start (section
6.3) on a failing test, and the codes (section 14.7), at commit
``3879e50``, and both dies are laid out again from it.

Each die is signed off as one level, ``kws_chip`` or ``kws_chip_rect``,
by the project's sign-off command with its own sign-off configuration.
Both configurations hold the same locked limits, those of ``kws_chip``,
which include a die-area goal of at most 9.78e6 um2. The configuration of
``kws_chip_rect`` reads these limits unchanged and adds a die-area goal
of at most 9.0e6 um2 (section 9.5). The 110 MHz grade of ``kws_chip``
has a configuration of its own, ``kws_chip_110``, with its own locked
limits (section 14), on the same layout. The command runs the testbench, the
equivalence, crossing, timing, layout and power checks itself, in every
mode of section 7 at the slow and fast corners, and takes the sustained
column rate of section 4.5 from the testbench. The targets that it does
not measure are measured by the project's own scripts, as listed below.
Each die is measured against them on its own layout.

.. table:: Targets measured by the project

   ====================================  =========================  ==============================
   Target                                Limit or rule              Measured on
   ====================================  =========================  ==============================
   Utilization over the die's core       53%                        Placed design
   Hold-buffer area                      Under 8% of cell area      Routed design
   Insertion delay from the ``clk`` pad  Under 3.5 ns               Routed design, slow corner
   Register skew                         Under 0.6 ns               Routed design, slow corner
   TopMetal2 spacing                     5 um (9.4)                 Final layout
   Static IR drop                        1.6% per rail              Dense traffic, memory test and
                                                                    scan shift
   Scan shift                            Every chain                Final netlist
   Four-state reset                      No unknown control output  Four-state simulation
                                         after reset
   Idle gating                           Every gate closed and      RTL, idle windows after each
                                         every macro idle           host action (section 5.1)
   Idle power                            At most half of release    Routed netlist, typical
                                         1.0's                      corner
   Dense-traffic and memory-test power   At most 2% over 1.0's      Routed netlist, typical
                                                                    corner
   Idle, average, dense-traffic and      Within 2% of release       Routed netlist, typical
   memory-test power against release     2.1's, either way. Idle    corner
   2.1                                   and average further only
                                         by the idle clock tree,
                                         the rest within 2%
   Floorplan and scan                    Sections 8.1 and 9         Placed design, in CI
   ====================================  =========================  ==============================

The floorplan and scan check holds the placed design and the flow settings
to the utilization, keep-outs, pin sides, macro orientations, chains and
routing layers of this specification, each die to its own core and die
size. The insertion script reports the wake branch of section 10 on its
own. A die is signed off when one complete run gives a pass of the
sign-off command at its level and of every script above, and a release
is signed off when both dies are. ``make signoff`` builds both dies side
by side from a clean checkout, each in its own build directory, with
every own step and the sign-off command on each. Until a die is signed
off, each miss is listed in ``signoff/pending`` with its die and figure.

The floorplan check also holds the spare cells and the revision cells of
section 13, on the placed design in CI and on the final layout in
``make signoff``.

13 Spare cells and revision cells
=================================

Release 1.2 added the wake confirmation as an all-layer ECO on release
1.1, because that part had no spare cells (run record ECO 1 of release
1.2, built from commit ``4ed252d``). Release 2.0 is a new base. Its RTL
holds the function of release 1.2, and its layout carries a set of spare
cells and of metal-programmable constants, so that the next functional
change can be made in the metal layers alone, on the routed database of
release 2.0. Release 2.1 was such a change (section 13.7).

Release 3.0 is the new base for metal-only changes. Its RTL holds the
function of release 2.1, and both its dies keep the provisions of
release 2.0: the spare-cell set and the revision cells. The spare
register is at ``0x0F``, since ``0x0E`` is ``WAKE_MISSED``. Sections
13.1 to 13.6 describe these provisions as release 3.0 builds them, with
the spare clock gating of section 13.3. The grid of section 13.2 is that
of ``kws_chip``, and section 9.5 places the groups of ``kws_chip_rect``.

13.1 Spare-cell set
-------------------

ECO 1 needed 16 scan flops and about 320 gates, most of them AND-OR-invert
and NAND gates of the read multiplexer. A metal-only change reuses logic
less freely than a new placement, so the set is sized at 550 cells, 1.1%
of the cells, in 25 groups of the cells below.

.. table:: One spare group

   ====================  =====  ==========================================
   Cell                  Count  Use
   ====================  =====  ==========================================
   ``sg13g2_sdfrbpq_1``  4      Scan flops, on the chains
   ``sg13g2_inv_1``      4      Spare logic
   ``sg13g2_nand2_1``    4      Spare logic
   ``sg13g2_nor2_1``     4      Spare logic
   ``sg13g2_a22oi_1``    2      Spare logic, read multiplexer terms
   ``sg13g2_o21ai_1``    2      Spare logic
   ``sg13g2_mux2_1``     2      Spare logic
   ``sg13g2_slgcp_1``    1      Clock gate of the group's flops
   ``sg13g2_tielo``      6      Ties of the logic inputs and the flops'
                                data inputs, 8 pins each at most; the
                                last has 4 pins free
   ``sg13g2_tiehi``      1      Tie of the flops' resets
   ====================  =====  ==========================================

One more gate, ``spare_clock_gate``, feeds the 25 groups' gates (section
13.3). From release 3.0 the gates' test enables take the spare clock net
instead of a tie: the root gate's tie is gone, and each group keeps its
six tie-lows, the last of which has four free pins for a change. The 22
spare cells of a group take 410 um2 and its clock gate and ties 82 um2,
so the set takes 12,300 um2. A group serves a change of up to about 18
gates and 4 flops, and a few neighbouring groups one of about
50 gates. A change of the size of ECO 1 stays an all-layer ECO. A group's
30 cells stand abutted in four rows, 33.1 um wide and 15.1 um high. Cells
are named ``spare_gNN_KIND_K``, and the flow and the checks find them by
that name.

Release 2.0 keeps the outline of release 1.2, whose die meets the
die-area goal. The set adds 0.24 points of utilization, so the placed
design fills 53.28% of the L-shaped core with the set and 53.04% without
it (placement run of section 13.2).

13.2 Grid
---------

The groups stand on a grid of five columns of five over the L-shaped
core, from (370.1, 370.4) um to (2,941.4, 2,581.7) um with the notch east
of x = 2,084.6 um and south of y = 1,107.5 um. The core width of 2,571.4
um is cut into five columns of 514.3 um. In each column the last group
stands in the middle of the accumulator channel, between the rows at
y = 1,853.1 and 2,026.1 um, which holds three quarters of the engine's
registers. The other four share the free height below the lower
accumulator row equally. That height runs from 20 um above the south
macros (y = 726.9 um) in the three columns of the west arm, and from the
top of the notch in the two columns above it, up to 20 um below the lower
accumulator row (y = 1,696.1 um). The grid points are listed below in um,
for the groups ``spare_g00`` to ``spare_g24``, numbered by column from
the west and from the south in each column.

.. table:: Grid points

   ======  =========  ===================================================
   Column  x          y of the five groups
   ======  =========  ===================================================
   0       627.2      848.1, 1,090.4, 1,332.7, 1,575.0 and 1,939.6
   1       1,141.5    848.1, 1,090.4, 1,332.7, 1,575.0 and 1,939.6
   2       1,655.8    848.1, 1,090.4, 1,332.7, 1,575.0 and 1,939.6
   3       2,170.0    1,181.1, 1,328.3, 1,475.4, 1,622.5 and 1,939.6
   4       2,684.3    1,181.1, 1,328.3, 1,475.4, 1,622.5 and 1,939.6
   ======  =========  ===================================================

Every group is centred on its grid point within half a row, so no group
stands off the grid. None lies in the notch or in a macro halo, and the
floorplan has no other placement blockage. The south macros reach the
notch, and the channel between them (x = 1,154.6 to 1,299.8 um) lies under
column 1. The farthest standard-cell site from the middle of a group,
counted along x plus y, is 743 um away, at (2,068, 2,580) um at the top
of the channel between ``u_wgt2`` and ``u_wgt3``. The weight-row channels
carry the north pads' wires and hold few cells. The floorplan check holds
this distance under 750 um.

13.3 Spare flops
----------------

The four flops of a group are clocked by the group's own clock gate,
whose enable is ``test_mode`` and whose test enable is the kept net
``u_core.u_host_regs.spare_clock_run`` (the spare clock net, setting
``spare_clock_net``), high while the memories are cleared after reset or
on request and low in use. The 25 groups' gates are clocked in turn from
one more gate, ``spare_clock_gate``, beside the ``clk`` pad, which opens
the same way. Its branch is built apart from the register tree, and
delay cells behind it bring the spare flops' clock to the registers'
mean arrival, within 0.1 ns. Neither enable is held low in ``func`` or
``bist`` mode, so timing analysis sees every spare flop clocked in every
mode, while the branch switches only during a clear and, in use, only
the root gate's clock pin toggles. With the groups' gates on the
register tree instead, the branch to them ran in every cycle and took
idle power from 2.78 to 3.20 mW (run record Release 2.0). In ``shift``
and ``capture`` mode the gates are open, so the flops shift and capture.
Their scan enable is ``scan_en`` and their data input is tied low, so a
capture loads 0. Release 2.1 took four of them as flags, which captured
their next state (section 13.7). Release 3.0 holds the flags in its RTL,
so none of its 100 spare flops is in use.

The spare clock net reaches 26 gates. The placement's repair buffers it
to the Liberty fanout limit of 8, as it does every other net, and the
floorplan check holds that limit on its tree: in the placement run of
release 3.0 the repair built it of inverters, two or four on the way to
each gate, in 10 nets of at most 6 pins. The flow adds no tree of its
own: the repair rebuilt the same tree over a first trial whose insertion
had put one buffer on each column of groups.

In release 2.0 both enables of each gate were held low in ``func`` and
``bist`` (``test_mode`` and a tie-low), so no spare flop had a clock
there, and a spare flop that a change took into use had a scan input
that no clocked register drove whenever the flop ahead on its chain was
another spare flop. The spare flops still close the chains: each chain
takes the spare flops of its stripe, 12 or 13, in placement order among
themselves, and only the gated scan output follows them (section 8.1).
The 7,252 flops of release 3.0 make four chains of 907 and four of 906.

13.4 Metal-only changes
-----------------------

A later change uses the spare cells nearest to the logic it changes. The
wiring below is all that a change must alter, and every net that it
takes from already exists in the group.

.. table:: Spare connections for a metal-only change

   ==========================  ======================================  ==================================
   Change                      Spare net or pin                        New connection
   ==========================  ======================================  ==================================
   Gate input                  ``spare_gNN_tied_low_K``                The signal net
   Gate output                 Output pin, with no net                 The loads
   Flop data                   ``spare_gNN_tied_low_K`` at ``D``       The new logic's output
   Flop reset                  ``spare_gNN_tied_high_0`` at            ``RESET_B`` net of the nearest
                               ``RESET_B``                             register of the same reset
   Functional clock of the     ``test_mode`` at the root gate's        ``spare_g00_tied_high_0``, the
   spare branch                ``GATE``; the spare clock net stays     nearest tie-high net
                               at ``SCE``
   Free-running functional     ``test_mode`` at the gate's ``GATE``;   ``spare_gNN_tied_high_0``
   clock of the group's flops  the spare clock net stays at ``SCE``
   Gated functional clock      ``test_mode`` at ``GATE``, and the      The enable net, and
                               spare clock net at ``SCE``              ``test_mode`` (section 13.7)
   Flop output                 ``spare_gNN_flop_K_q``                  Also the new loads
   New register bit on SPI     ``u_spare_read`` bit at ``0x0F``, one   The flop's output, at the bit's
                               of 8 read bits                          buffer input
   Write of the new register   ``u_core.u_host_regs.spare_write``      The gates of the flop's data
   ==========================  ======================================  ==================================

A new status flag, set by an event and cleared by a write of 1, takes one
spare flop, two gates of its group (``D`` = event OR (flag AND NOT (write
strobe AND data bit))), the spare register's write strobe and one of its
read bits. From release 3.0 the spare register is at ``0x0F``, with 8
read bits from the revision cells of ``u_spare_read``; it reads 0 and
ignores writes until a change uses it. A gated functional clock takes
the gate's test enable off the spare clock net, so that the flop is not
clocked during a clear; where an inverter of the net's tree fed that
gate alone, the change removes it, or the ``unloaded`` check fails.

A used flop keeps its scan input, scan enable and scan output, so it stays
on its chain in the same place, and the chain list stays valid. Test
patterns are generated again, since what the changed flops capture
differs. A functional spare flop needs the root gate open as well, which
sets the whole spare branch running, about 0.4 mW at the use rate. The
gates' clock inputs are already sinks of the branch, so the tree does not
change. The four flops of a group share one functional clock,
and a change with another enable takes another group. A flop of the group
that is not used keeps its data input tied low. Every cell of the change
already stands in the base layers, so the change touches Metal1 to Metal5
and the vias between them only, and its route repairs antennas with metal
jumpers. The change lists the cells it takes in the flow settings
(``spare_cells_used``) and the new codes of section 13.5
(``revision_codes``), so that the checks of section 13.6 hold the rest.

13.5 Metal-programmable constants
---------------------------------

Every bit of ``REVISION`` (8 bits), of the IDCODE version (4 bits) and of
the IDCODE manufacturer field (11 bits), and every read bit of the spare
register (8 bits) comes from a revision cell: an ``sg13g2_buf_1`` between
its own ``sg13g2_tiehi`` and ``sg13g2_tielo`` cells. The three are
abutted in one row, and the buffer's input is joined to the tie of the
bit's value. A metal-only release sets a bit by moving that input to the
other tie, within the 5.8 um of the three cells. The RTL places them
through the wrapper ``kws_metal_code``, whose cells synthesis keeps. The
flow holds their masters from the start of placement, and after global
placement sets the bits of each value in consecutive rows at the nearest
free place to the logic that reads them, where they stay fixed. The
values of every release are given in the interface, section 6.1.

13.6 Checks
-----------

The floorplan check holds the set on the placed design in CI and on the
final layout in ``make signoff``. Every group must be complete, on its
grid point, fixed, with its inputs tied by ties of its own group, its
flops clocked by its gate and shifted by ``scan_en``, its gate and the
root gate opened by ``test_mode`` at the enable and by the spare clock
net, straight or through buffers and inverter pairs, at the test enable,
and its logic outputs unloaded. Every spare cell must keep the place,
orientation and master that the insertion recorded. The ``spare_scan``
check traces each spare flop's scan input, through the buffers and
lockup latches of its chain, to a flop that is clocked in ``func``: a
functional flop, or a spare flop whose group gate and root gate open
there; it also holds the fanout limit on every net of the spare clock
net's tree. Each revision cell must be abutted between its ties, fixed,
read by the logic and tied to the value of this release, and the spare
register's write strobe must still have its driver. The ``unloaded``
check fails on any standard cell that drives nothing, outside the spare
set, the unused tie of each revision bit, the driver of a net kept for a
change, and the fillers, decaps and antenna diodes. The flow removes
buffers, inverters, delay cells and ties that a repair or legalization
leaves with nothing to feed, after each repair and legalization, before
detailed routing (release 2.0 kept ``rebuffer5``, unloaded from placement on, and the
check fails on its final layout). The check fails on a layout with a
group removed, with a spare cell moved, with a revision bit moved to its
other tie, with release 2.0's gating put back (92 of the 100 spare flops
named in the placement run of release 3.0) and with a buffer added with
no load. The clock report checks, in ``func`` and ``shift`` at every
corner, that every spare flop is clocked, and at the slow corner that
their insertion lies within the register tree's spread, give or take
``spare_clock_tolerance`` (0.1 ns): on the final layout of release 3.0,
2.641 to 2.737 ns against registers at 2.625 to 2.804 ns. With release
2.0's gating put back it finds none of the 100 clocked in ``func``. The
sign-off command's structure, equivalence, crossing and RTL checks pass
with the set in place, so its configuration lists none of these cells.

13.7 Release 2.1: missed-wake flags
-----------------------------------

This section describes release 2.1, a change of the metal layers of
release 2.0 built from commit ``5050596``, and is kept as the record of
how it was built. Release 3.0 holds the same function in its RTL, with
the flags as functional flops behind a gate of section 5.1. The spare
cells, revision cells and nets named below therefore belong to release
2.1 alone, and release 3.0 keeps its whole spare-cell set.

Release 2.1 adds ``WAKE_MISSED`` at ``0x0E`` (interface, sections 6, 7.3
and 7.4) and the codes ``0x04`` and IDCODE version 4 as a change of the
metal layers of release 2.0. Every cell of the change is a spare cell or
a revision cell of release 2.0, and no cell is added, removed, moved or
resized.

Flag s of stream s is set by a frame of stream s whose decision sets bit
s of ``WAKE`` while that bit is 1 and the host does not write 1 to it in
the same cycle. It is cleared by a write of 1 to bit s of ``0x0E``, and
the set wins over the clear. The wake register of stream s is loaded
through an ``a21o`` whose inputs are exactly the terms that the flag
needs, so the change reads them there. The nets of release 2.0 that the
change reads are listed below.

.. table:: Nets of release 2.0 read by the change

   ==========================  ==================================  ===========================================
   Term                        Net in release 2.0                  Found as
   ==========================  ==================================  ===========================================
   Decision cycle              ``_10516_``                         ``D`` of ``u_wake.decision_done``
   Run check ``conf``          ``_30410_``                         ``A1`` of the ``a21o`` of each wake register
   Stream select sel[s]        ``net4839``, ``_11088_``,           ``A2`` of the ``a21o`` of wake register s
                               ``_11323_``, ``net4842``
   Bit kept hold[s]            ``_30411_``, ``_30413_``,           ``B1`` of the ``a21o`` of wake register s,
                               ``_30415_``, ``_23376_``            1 while ``WAKE`` bit s is 1 and not written 1
   Write strobe of ``0x0E``    ``u_host_regs.spare_write``         Kept net of release 2.0
   Write data bit s            ``u_spi.bus_wdata[s]``              Register output
   Bus request                 ``u_spi.bus_req``                   Register output
   Wake row in the last stage  ``u_engine.sum_wake``                 Register output
   Reset                       ``RESET_B`` nets of the nearest     Chip reset of the ``clk`` domain, at most 8
                               host registers                      loads a net
   ==========================  ==================================  ===========================================

The flag's next state is

    D[s] = (conf AND sel[s] AND hold[s]) OR (flag[s] AND NOT (spare_write AND wdata[s]))

built as a ``mux2`` (sel[s] AND hold[s], with its ``A0`` on its tie-low
cell), a ``nand2``, an ``a22oi`` and an inverter, in groups 12 and 13
beside the nets they read. The flags are the four flops of group 16,
about 500 um east. They head the spare flops of chain 5, behind a
functional flop, so their scan inputs are driven by a clocked register
in ``func`` and ``bist`` mode, where the flags are clocked. The flops of
group 12, nearer to the logic, follow an unused spare flop of group 9 on
chain 3, whose clock is off in those modes, so the first of them would
have a scan input with no timed start. The trial route of the plan found
this in the check of the hand-off constraints (run record Release 2.1).
With the gating of release 2.0, only the groups whose flops head the
spare run of a chain (groups 0, 5, 15, 16, 20 and 22) could give a flop
to a change without such a path. With the gating of release 3.0 every
spare flop is clocked in ``func`` and ``bist``, so any of them can
(section 13.3). The wake decision reads
``conf`` on the chip's slowest path into the early-clocked wake
registers, so ``conf`` gets one new load, an inverter pair, which then
feeds the four ``a22oi`` cells. The wake registers' outputs get no new
load, so the wake output paths keep their timing. The cells taken are
listed below.

.. table:: Spare cells of release 2.1

   ==================  ==============================================  ===============================
   Group               Cells                                           Use
   ==================  ==============================================  ===============================
   ``spare_g16``       ``flop_0`` to ``flop_3``                        Flags of streams 0 to 3
   ``spare_g12``       ``nand2_0`` to ``nand2_3``                      NOT (spare_write AND wdata[s])
   ``spare_g12``       ``mux2_0``, ``mux2_1``, ``a22oi_0``,            Next state of flags 0 and 1
                       ``a22oi_1``, ``inv_0``, ``inv_1``
   ``spare_g13``       ``mux2_0``, ``mux2_1``, ``a22oi_0``,            Next state of flags 2 and 3
                       ``a22oi_1``, ``inv_0``, ``inv_1``
   ``spare_g13``       ``inv_2``, ``inv_3``                            Buffer of ``conf``
   ``spare_g12``       ``nor2_0``, ``inv_2``                           Group clock enable
   ``spare_g16``       ``clock_gate``                                  Clock of the flags
   ``spare_g12``       ``nor2_1``, ``inv_3``                           Root clock enable
   ``spare_g11``,      ``inv_0`` of each                               Repeaters of the root enable
   ``spare_g06``,
   ``spare_g05``,
   ``spare_g00``
   Root                ``spare_clock_gate``                            Spare clock branch
   ==================  ==============================================  ===============================

The read buffers of bits 3 to 0 of ``u_spare_read`` take the flags'
outputs in place of their tie-low cells, and bits 7 to 4 stay tied low.
The revision buffers of ``REVISION`` bits 0 and 1 and of the IDCODE
version bits 0 and 1 move to their tie-low cells, and bit 2 of both to
its tie-high cell. Of the 550 spare cells, 30 are taken and 520 stay as
release 2.0 left them. With the clock gate of group 16 and the root gate
the change takes 32 cells of the set. The flow settings of the change
(``flow/settings_eco2.tcl``) list these 32 cells (``spare_cells_used``),
the codes of release 2.1 (``revision_codes``, in which the read bits of
``u_spare_read`` keep the value 0 of bits 7 to 4) and the four read
buffers that the flags drive (``revision_bits_used``), so that the
checks of section 13.6 hold every other cell as release 2.0 left it.

The flags' clock opens only when a flag can change. Group 16's gate
opens in a decision cycle and for the write strobe of ``0x0E``. The root
gate beside the ``clk`` pad takes its enable from two registers instead:
``u_engine.sum_wake``, which is 1 while the engine's last stage holds a
row of the wake decision, and the bus request of the SPI target. The
first covers every decision cycle and the second every write strobe, so
the root gate is open whenever group 16's gate is. The decoded terms
settle too late for the root gate. The decision term settles 6.2 ns into
the cycle at the slow corner, after an ``or2``, five repair buffers, a
``nand3b`` and a ``nor2`` behind ``u_mbist.running``, and the strobe
7.5 ns into it. With the ``nor2``, the inverter and the five repeaters
across 1.8 mm of the core (2.3 ns) and the fill, the decision term left
0.17 ns before the root gate's clock edge at 10.4 ns in the first trial
route. From the two registers the enable reaches the root gate at
6.07 ns against a required 10.00 ns, a slack of 3.94 ns in ``func`` at
the slow corner without fill, and it is no longer among the paths that
the fill moves most (trial routes of the change, extracted, with the
constraints of sign-off; run record Release 2.1).

Hold on the new paths needs no delay cell. The bit-kept nets hold[s]
are launched by the wake registers on their early branch, and the
flags capture on the spare branch near the register mean, so these
paths start up to 0.8 ns ahead of the capture at the fast corner. The
``mux2``, ``a22oi`` and inverter after them and the wire to group 12
leave at least 0.32 ns of hold slack at the fast corner (``flop_1``),
and 1.10 ns at the slow one. Setup into the flags has at least 1.09 ns
of slack at the slow corner, and 0.72 ns with the grounded fill. The
enable of group 16's gate keeps 3.21 ns of setup and 0.62 ns of hold.

The change adds load to three nets on the wake registers' inputs: the
run check ``conf`` (its buffer pair, 280 um away), the decision net
``_10516_`` (the two ``nor2`` cells, 250 um away) and the bit-kept nets.
In the same analysis the setup slack into the wake registers falls from
0.78 to 0.64 ns at the slow corner, and their hold slack stays above
0.94 ns at the fast corner. The outputs of the wake registers get no
load, so the slack of the wake pins does not change.
The enables go to the gates' ``GATE`` pins, and ``test_mode`` moves from
``GATE`` to the test enable ``SCE``, so that the flags' clock follows
their enables in ``func`` and ``bist`` mode and ``test_mode`` still opens
both gates in test. The other 24 groups' gates are not changed and stay
closed in function, as release 2.0 left them.

In a frame the root gate opens for one decision cycle and for the bus
requests of the host's writes, about 170 single cycles in 10 ms for four
streams, against the branch's free-running 0.4 mW (section 13.4), so the
idle power does not change and the average power rises by less than
0.01 mW.

In ``shift`` and ``capture`` mode ``test_mode`` keeps both gates open,
so the flags shift in their chain places of release 2.0 and the chain
list stays valid. A capture loads the flags' next state, which now
depends on the logic, instead of 0. The flags are reset by the chip reset
of the ``clk`` domain, which ``rst_n`` drives directly in test mode, as
for every other register.

The change rewires only spare and revision cells and the nets listed
above. Every net whose pins change loses its wires and is routed again
on Metal2 to Metal5, and the router repairs antennas with metal jumpers
alone. The nets that the change may reroute are those whose pins it
changes, 85 nets: 26 new nets, 19 nets of release 2.0 that it reads,
the 4 flags' outputs, which gain the read buffers and the ``a22oi``
inputs, the 2 test-mode nets that move from ``GATE`` to ``SCE``, and 34
tie nets of the spare and revision cells that lose or gain
a pin. The router may also push aside wires of other nets where a new
wire passes. The bound on nets rerouted, against the routed database of
release 2.0, is therefore twice the changed nets, 170.

As built (``signoff-10``, run record Release 2.1), the change routed the
85 nets again in 4 s with no router or antenna violation. The global
route found antenna violations on two of the long nets to group 16,
which the antenna repair mended with two metal jumpers. The sign-off
command counts 93 nets rerouted against release 2.0, the 85 and 8 nets
beside the new wires, and no cell added, removed, moved or resized.

14 The 110 MHz grade
====================

Release 3.1 gives the L-shaped die a second grade. One layout of
``kws_chip`` is closed with ``clk`` at 9.09 ns (110 MHz) in ``func`` and
``bist`` at the slow corner and is signed off at both clocks, by the
configurations ``kws_chip`` (10 ns) and ``kws_chip_110`` (9.09 ns). The
rectangular die stays a 100 MHz part. Scan shift and capture keep ``clk``
at 40 ns, and ``sck`` and ``tck`` keep their periods and port budgets.
The grade changes neither the function nor the cycle counts at the
ports nor the codes, so the engine's column takes 6 cycles and its
throughput follows the clock.

The wake outputs cannot meet their 4 ns budget at 9.09 ns (section
14.2), so the 110 MHz grade keeps one open miss, listed in
``signoff/pending`` with its figure, and only the 100 MHz configuration
can sign the layout off. A board that samples the wake pins at 110 MHz
sees them valid about 3.3 ns before its edge instead of 4 ns.

The grade is a setting of the die. The make variable ``CLK_PERIOD``
(9.09 for ``kws_chip``, 10.0 for ``kws_chip_rect``) reaches synthesis and
the flow, and the constraints take the ``clk`` period of ``func`` and
``bist`` and the bound of every crossing and asynchronous input from it.
The sign-off configurations set it for each mode, so one set of
constraint files serves both clocks.

14.1 Paths at 9.09 ns
---------------------

The routed layout of release 3.0 (clean run ``signoff-11``) was timed at
both periods in ``func`` at the slow corner, with extracted wires, 5%
on-chip variation, the scan flops and the clock gates in place. The
worst setup slack of each class of paths is listed below. ``bist`` gave
the same figures, because the memory test's own paths are not among
the worst.

.. table:: Worst setup slack by class, slow corner

   =====================================  ========  ========  ========  ========  ==============================
   Class                                  3.0,      3.0,      3.1,      3.2,      Worst path of 3.0 at 9.09 ns
                                          10 ns     9.09 ns   9.09 ns   9.09 ns
   =====================================  ========  ========  ========  ========  ==============================
   Wake outputs                           +0.182    -0.728    -0.683    -0.541    Wake register to ``wake[1]``
   Into the wake registers                +0.627    -0.283    +0.307    +0.291    ``sum_index`` to ``wake[2]``
   Multipliers                            +0.660    -0.250    +0.737    +0.801    ``s3_delta`` to ``s4_product``
   Delta encoder and queues               +0.890    -0.020    +0.988    +0.650    Encoder pass to ``tap0_sent``
   Accumulator loop (row read, forward    +1.026    +0.116    +1.018    +0.711    ``s4_pick_far`` to ``sum_data``
   select, 24-bit add, port B write)
   Resets (recovery)                      +1.036    +0.126    +2.439    +2.202    Reset synchronizer to a wake
                                                                                  register
   Activation                             +1.144    +0.234    +0.996    +0.476    Row scale to ``scaled``
   Host registers                         +1.164    +0.254    +0.981    +1.031    Counters
   Weight macro read into its register    +1.716    +0.806    +0.958    +0.993    ``u_wgt3`` data out to
                                                                                  ``dout_q``
   Clock gate enables                     +2.357    +1.447    +3.008    +2.569
   Memory test                            +2.956    +2.046    +2.995    +2.404    Expected-data pipe to mismatch
   Macro inputs, early macro clock        +3.344    +2.433    +3.390    +2.666    Memory test data to ``u_wgt3``
   Sequencer                              +3.837    +2.927    +2.510    +2.931
   Crossings (bound 10 or 9.09 ns)        +4.506    +3.596    +1.410    +3.567    SPI byte to the bus address
   =====================================  ========  ========  ========  ========  ==============================

The columns 3.1 and 3.2 are the layouts of releases 3.1 (section 14.3)
and 3.2, timed the same way (``flow/path_classes.py``). On the layout of
release 3.0 every class moves by the 0.91 ns of the period, since its
paths start and end in the ``clk`` domain or, for the crossings, are
bounded by the period.

14.2 What limits the clock
--------------------------

The read of a 1024x64 macro takes 7.3 ns at the slow corner, 7.67 ns
with the 5% derate. Its clock pin is tapped about 0.8 ns ahead of the
registers (section 10), which gives the read that much more of the
cycle, and its data are registered at the pins with no logic between.
At 9.09 ns the read keeps 0.81 ns, so the macro alone would allow a
period of about 8.3 ns. The macro clock therefore stays where it is, and
the hold of the macro inputs at the fast corner does not change.

The accumulator loop is the tightest path of the logic. Its 24-bit add
and the forward select of section 4.2 fit one cycle with 0.12 ns to
spare on the layout of release 3.0. The multipliers and the encoder miss
by 0.25 and 0.02 ns there only because that layout was repaired for
10 ns. Synthesis and repair at 9.09 ns size these paths for the shorter
period, so they need no change of RTL.

The wake outputs cannot meet their budget at 9.09 ns. They must be
valid 4 ns before the next edge, which leaves 9.09 - 4 - 0.3 = 4.79 ns
from the edge at the ``clk`` pin. The 16 mA pad takes 3.57 ns into 5 pF,
derated, and the ``clk`` input (the board's driver into the pad, and the
pad) 0.52 ns. That leaves 0.70 ns for the clock-to-output of the
register and for the way from the ``clk`` pad at the south-west corner
to the wake pads on the north side, 3.6 to 4.4 mm along x and y. The
early branch of section 10 crosses the core at about 0.21 ns a mm, and
repaired data at 0.29 to 0.37 ns a mm, so the way alone takes at least
0.76 ns for ``wake[0]`` and 0.93 ns for ``wake[3]``, and the register
0.36 ns more. The 30 mA pad is slower into 5 pF (3.54 ns against 3.40 ns
before derating, from the kit's slow tables), so no pad of the kit helps. An
RTL change cannot help either: a register that launches the pins
earlier would move them a cycle earlier at the board's sampling edge,
which changes the cycle counts at the ports. The miss is therefore
listed in ``signoff/pending`` of ``kws_chip_110`` with its best figure,
and the 100 MHz budget of the same pins is met.

14.3 Fixes and attempts
-----------------------

Synthesis and the layout take the 9.09 ns period. The fixes are listed
below with the layout that showed them (run record Release 3.1).

.. table:: Closure at 9.09 ns

   ==============================  =================================================================
   Class                           Fix
   ==============================  =================================================================
   Multipliers, encoder, loop,     Synthesis and repair at 9.09 ns
   activation, host registers
   Into the wake registers         Repair at 9.09 ns, and in the ECO stage with 0.3 ns more margin
                                   for the fill; the registers keep their place on the early branch
   ``scan_out`` in the flow        Its 10 ns budget below 10 ns, since it shifts at 40 ns
   Wake outputs                    None possible (section 14.2). The flow keeps their 100 MHz budget
   Clock tree (power, section      Leaves of the register tree aimed at 111 ps of slew instead of
   14.5)                           84 ps, under the 150 ps limit at the typical corner
   ==============================  =================================================================

Three layouts tried to bring the wake outputs closer at 9.09 ns. The
first kept the flow's wake budget at the grade's period, and repair
against a path it could not close left it at -0.93 ns, and at -0.02 ns
at 10 ns, which fails the 100 MHz grade. The second placed each wake
register on the way to its own pad, 2000 um from the ``clk`` pad
(-0.99 ns, and -0.08 ns at 10 ns). The third placed each register at
its pad, so that the early branch carries the whole way (-0.97 ns, and
-0.06 ns at 10 ns): the branch then took 1.47 ns. The layout that is
kept times the wake outputs in the flow at their 100 MHz budget, with
the fill margin of section 12, and places the registers together as in
release 3.0. It gave -0.74 ns at 9.09 ns and +0.17 ns at 10 ns.

That layout's register tree took 14 levels and 1,278 buffers, against
12 and 1,161 on release 3.0's layout, and 2.27 mW of idle clock tree
at 100 MHz against 1.78 mW, which failed the power rule of section 14.5
in dense traffic (+2.7%, all of it in the tree). The tree builder had
spent no skew on purpose: a build without it gave the same tree, and a
skew bound and a wider cluster gave larger ones. Its leaves aimed at
84 ps of slew, the libraries' pace, and the registers of the grade's
placement lie farther apart, so the clusters of eight filled less and
the tree grew deeper. With the leaves aimed at 111 ps the tree took 11
levels and 1,327 buffers at 2.42 to 2.57 ns of latency, and the idle
tree drew 1.94 mW. The rectangular die keeps the tree of release 3.0.

With this tree the fill timing of section 12 failed at 9.09 ns on the
paths into the wake registers, which kept 0.12 ns without the fill and
lost 0.26 ns to it. The launch clock behind the engine's gate, a chain
of about 45 gates of the wake decision and the wire to the early-clocked
registers all gain capacitance from the fill. Two fixes followed. In
the flow, ``scan_out`` keeps its 10 ns budget below 10 ns, because at
9.09 ns it missed by 0.42 ns and every repair stopped on it, though it
shifts at 40 ns. The ECO stage then repairs the paths into the wake
registers with 0.3 ns more setup margin, for the fill, and keeps the
registers' size and place so that their way to the pads stands. A
first trial gave the margin from the start of the flow, and the moved
wake registers then took a hold buffer on their way to the pads, which
left -0.06 ns at 10 ns. The kept layout has +0.31 ns into the wake
registers at 9.09 ns, -0.68 ns on the wake outputs at 9.09 ns and
+0.23 ns at 10 ns (+0.17 ns with the fill).

14.4 Margins
------------

The flow repairs setup to 0.05 ns and hold to 0.10 ns beyond the
constraints, which already hold the 0.3 ns setup uncertainty and the 5%
derates of sign-off. The fill adds about 15% to the capacitance of long
nets after the flow's own extraction, which the wake outputs' 0.15 ns
margin covers at 10 ns. Inside the chip no class is closer than 0.12 ns
at 9.09 ns on the kept layout. Hold does not depend on the period, and
the macro clock lead and the hold margin are those of release 3.0, so
the hold-cell share stays near its 1.1 to 1.7% and far from the 8% cap.

The memory test itself takes 10,244 cycles at either clock. Measured
from the TAP's request, the testbench counts 10,285 cycles at 10 ns and
10,314 at 9.09 ns, because the request crosses from ``tck`` and is
polled in ``tck`` periods, which are more ``clk`` cycles at 9.09 ns.
Both stay under the 12,000 of the requirement. The
crossings keep their two-flop synchronizers and are bounded to one
period, 9.09 ns, so held data still settles before the qualifying
toggle is seen. Static IR drop scales with the current, so the 110 MHz
workloads draw about 10% more than those at 100 MHz, and the drop of
release 3.0 (0.61% by the project's solver, 0.49% by sign-off, against
1.6%) leaves room for it.

14.5 Power at both clocks
-------------------------

Power of the 110 MHz grade is judged at both clocks on the same layout,
at the typical corner, by the rule below. The rule was fixed before the
power of the grade's layout was measured.

.. table:: Power rule of the 110 MHz grade

   ===========================  =======================================================
   Figure                       Bound
   ===========================  =======================================================
   Each figure at 100 MHz       Within 2% of release 3.0's L-shaped die, either way.
                                Idle and average further only by the move of the idle
                                clock tree, with the rest within 2%. The rows of
                                section 12 against releases 1.0 and 2.1 apply too
   Each figure at 110 MHz       Between P + 0.1001 (P - L) - 0.01 P and 1.1001 P +
                                0.01 P, where P is the same layout's figure at 100 MHz
                                and L the leakage within it
   ===========================  =======================================================

Release 3.0's L-shaped die drew 2.662 mW idle, 2.688 mW on average at
the use rate, 27.16 mW in dense traffic and 65.13 mW in the memory test
(clean run ``signoff-11``). At 100 MHz the grade's layout holds the same
function, so only the cells that the shorter period adds or enlarges
and the clock tree, which each build sizes anew, can move its power.
The rule is that of section 12 against release 2.1, with release 3.0's
L-shaped die as the base. At 110 MHz every cycle switches the same
capacitance, so the dynamic power rises by 10/9.09 = 1.1001 and the
leakage does not rise. Host transfers are timed by ``sck``, whose
activity does not scale, so the ratio can only fall below 1.1001. The
1% on either side covers that share and the different windows of the
workloads. The judgement also checks that each run was made at the
period that it is judged at. Section 12's rows against releases 1.0 and
2.1 compare 100 MHz parts and are not applied at 110 MHz.

14.6 Builds that repeat
-----------------------

Synthesis gave the same netlist, byte for byte, from the same inputs at
4 and 6 threads, and the layout gave the same DEF at every stage from
the same netlist at 4 and 6 threads, side by side with another build.
The 37,094 and 37,006 cells of two builds of release 3.0 came from two
inputs: the flow constraints of commit ``524c73f`` time the wake outputs
0.15 ns tighter, and synthesis reads them. Synthesis of the commit
before it gives the 37,094-cell netlist again, byte for byte, and that
of commit ``1bbed18`` the 37,006-cell netlist of ``signoff-11`` (run
record Release 3.1). The build now starts again from synthesis when any
constraint file or the grade changes, since make tracked only the top
constraint file before, and a working build could keep a netlist of
older constraints.

14.7 Codes and chain lists
--------------------------

The layouts of releases 3.0 and 3.1 of the L-shaped die read the same
codes, ``REVISION`` ``0x05`` and IDCODE ``0x54B57001``, because the
function is the same. Their scan chains are stitched in placement
order, so the order of the flops within the chains differs between the
two layouts, and a tester cannot tell them apart by their codes.
Release 3.1 replaces the L-shaped layout of release 3.0, and the chain
list of ``kws_chip`` in the interface is that of release 3.1. A die of
release 3.0's L-shaped layout must be tested with the chain list of
its own build (commit ``1bbed18``).

Release 3.2 changes the function of both dies (section 6.3) and reads
``REVISION`` ``0x06`` and IDCODE ``0x64B57001`` on the L-shaped die and
``0x64B58001`` on the rectangular die. Both dies are laid out again, the
L-shaped one at 9.09 ns as in release 3.1, and the chain lists in the
interface are those of release 3.2. The list of release 3.1 stands in
commit ``11910de``.
