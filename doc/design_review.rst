.. ------------------------------------------------------------------
.. design_review.rst    Neman-KWS specification review findings
.. ------------------------------------------------------------------

==========================================
Neman-KWS design review
==========================================

The specification was reviewed before any design work by reviewers who had
no part in writing it. They worked concrete cases through it step by step,
recomputed its budgets and reported only faults that they could show with
a failing case. A second review of the specification added four cases
(S1 to S4). The clock gates of release 1.1 (specification, section 5.1)
changed the clock architecture, and a third review, by a reviewer who had
no part in them, worked the requirements and the changed sections through
concrete cases (G1 to G4). The wake confirmation of release 1.2 changed
the architecture of the wake decision, and a fourth review, again by a
reviewer who had no part in it, worked the requirements, the interface
(sections 6, 6.1, 7.3, 7.4 and 8.3) and the ECO plan (specification,
section 13) through the conflict cases, the scan of the new flops and the
wake registers' early clock branch (E1 to E6). Release 2.0 added the
spare cells and the metal-programmable revision cells, and a fifth
review, by a reviewer who had no part in them, worked the requirements
and the changed sections through a metal-only change with a new register,
two gates and a changed read-data bit, a spare flop in shift and capture,
a revision bit flipped in metal and the grid against the floorplan (N1 to
N10). One of its findings (N1) was refuted by the clock report of the
layout, and N6 is answered without a cell. The missed-wake flags of
release 2.1, a change of the metal layers of release 2.0, were planned
in the specification, section 13.7, and a sixth review, by a reviewer who
had no part in the plan, worked it through the set of a flag against a
clear in one cycle, the gated clock's enable in shift, capture and after
reset, a used flop's reset and scan, hold on the new paths, the read
bit's path and the flipped revision bits, against the netlist of release
2.0 (W1 to W5). It found no fault in the logic. A sixth fault (W6) was
found after the review by a check of the trial route. The rectangular
die of release 3.0 was planned in the specification, section 9.5, before
its first placement, and a seventh review, by a reviewer who had no part
in the plan, worked it through the wide buses, the wake pins' budget from
the south-west ``clk`` pad, IR drop at the pads farthest from the load,
hold at the macro pins with the early macro clock, and congestion at the
accumulator rows, against the reports of its first four floorplan
stages (D1 to D3). Those five cases showed no fault: the L0 weight bus
is about 290 um shorter than on the L, the wake branch about as long
(1,970 um against 1,965 um), the farthest macro supply pin no farther
from its nearest pad, the macro clock's spread smaller, and the logic
area below the accumulator rows 2.20 mm2 against 2.15 mm2. Every other
fault was fixed in the specification. One further point was not adopted, for the
reason given in the table.

The 110 MHz grade of release 3.1 was planned in the specification,
section 14, and an eighth review, by a reviewer who had no part in the
plan, worked it through hold at the macro pins at the fast corner if the
macro clock moved earlier, the forward window if a stage moved, the
wake outputs' 4 ns, the memory test at 110 MHz, the crossing bound and
its synchronizers, IR drop at the 110 MHz workloads, the hold-cell share
after harder setup repair and the power rule (H1 to H8). The review came
after the four trial layouts of section 14.3 and before the release
build. Six of its cases held: the macro clock need not move (the read
keeps 0.81 ns at 9.09 ns, and an earlier macro clock would improve hold
at the inputs), the forward window does not depend on the period, no
pad or reading of the clock input meets the wake budget, the crossings'
held data settle within 9.09 ns before their toggle leaves the second
stage, 0.61% of drop scales to 0.67% against 1.6%, and the hold share
stays far from the cap.

Severity is high where the design would fail in normal use or at sign-off,
and medium where it would miss a target. The last column names the
testbench run or the flow run that covers the case. Its result is recorded
with that run. The
findings are listed below.

.. table:: Review findings

   ===========  ==========================================  ========  ==========================================  =========================
   Case         Failing case                                Severity  Fix, or reason for none                     Covered by
   ===========  ==========================================  ========  ==========================================  =========================
   R1           A quiet stream gets one step on an L0       High      Activity records of each stream and layer   ``events`` run, ``multi``
                feature, which then stays. L0 replays it              decide the replays. Only the compare pass   run
                one and two frames later, so L1 to L3 owe             is skipped, and only when the previous
                replays for up to about 30 frames.                    layer issued no column. Every frame writes
                Skipping an idle layer together with the              every ring slot (specification, section
                layers after it lost those replays, and a             2.3).
                skipped frame that wrote no ring slot let
                a later replay rebuild a false delta from
                an old slot.

   R2           Raising ``spi_cs_n`` reset the whole SCK    High      ``spi_cs_n`` high clears only the bit       ``spi`` run
                side, one end of each byte handshake                  counter, the shift registers and the MISO
                included. After an odd-length write the               enable. Held bytes and toggles are reset
                clk side saw an extra byte of 0x00, a last            by ``rst_n`` alone. The clk side learns
                byte not yet taken when ``spi_cs_n`` rose             where a transaction starts from the
                early was lost, and after an odd number of            first-byte mark that travels with each
                reads the reply toggle was out of step.               held byte, and has no synchronizer on
                                                                      ``spi_cs_n`` (specification, sections 5
                                                                      and 6.1).

   R3           In mode 0 the first bit of a read reply is  High      One dummy byte before the read data gives   ``hostmem`` run, ``spi``
                due half an SCK period after the last                 8 SCK periods (320 ns). A host memory       run
                address bit, but the crossing, the memory             access takes the next engine slot and is
                access and the return take 150 to 170 ns.             answered within 15 clk cycles
                An engine that holds the memory ports for             (specification, section 4.3).
                a frame of up to 13,632 cycles would delay
                the access further.

   R4           ``spi_cs_n`` is valid 18 ns after SCK       High      The interface requires ``spi_cs_n`` to      ``spi`` run (assertion
                falls, and ``spi_miso`` must be valid 15              lead the first rising edge and to trail     that MISO is driven at
                ns after the same edge. Through the pad               the last falling edge by one SCK period,    every sampling edge of a
                and the enable into 10 pF the path arrives            and MISO carries no data during the         read), sign-off timing of
                at about 23.5 ns and fails by about 9 ns              command byte. The path from ``spi_cs_n``    the first routed run
                in every mode.                                        to the MISO enable has a named timing       (passed)
                                                                      exception with this reason.

   R5           The wake pins leave 10 - 4 - 0.3 = 5.7 ns   High      The four wake registers take their own      First routed run (wake
                from the clk pin. With the 16 mA pad at               early branch, aimed at 1.3 ns or less, and  branch 0.90 ns), sign-off
                about 3.6 ns derated and about 0.6 ns for             the sign-off configuration lists them with  timing in ``func`` and
                the register and its route, the wake clock            their own clock offset and this reason.     the insertion report of
                must arrive by about 1.3 to 1.5 ns, while             Hold into them is checked at both corners   the wake branch
                the sign-off window for port registers is             (specification, section 10).
                0.5 ns round a mean insertion of about 2
                ns.

   R6           A 300 um margin left at most 30 um for a    High      A margin of 370 um and a die of about 3200  First placement run (die,
                core ring of 35 to 50 um after the seal               by 2855 um. The south signal pads stand in  ring and pad positions),
                ring, the bond pads and the 180 um I/O                front of the west arm, and supply pads      DRC of the routed runs
                cells. On the south side 23 pads (1,840               face the notch (specification, section 9).  (passed)
                um) did not fit in front of the 1,640 um
                west arm.

   R7           At 31,000 cells for eight lanes, choosing   Medium    LANES stays at 8 unless the first           First placement run (cell
                the lane count that comes nearest 30,000              synthesis is far from the planned size. A   count at eight lanes),
                cells would pick six lanes (about 450                 smaller count is set, with its column       ``workload`` run (column
                cells a lane), and a column would take 8              rate, in the specification before RTL       rate)
                cycles against the limit of 6.0.                      freeze (specification, section 4.6).

   R8           The SRAM address and data inputs need 0.85  Medium    The macro clock pins are tapped about 0.8   Hold-buffer script and
                to 1.05 ns of hold at the slow corner.                ns ahead of the register tree, which also   sign-off hold at both
                About 1,200 such inputs with about 1 ns of            gives the macro read more time. Skew is     corners on the first
                delay cells each would come close to the              measured over registers only                routed run (1.52%, passed)
                8% hold-buffer cap on their own.                      (specification, section 10).

   Not adopted  The sign-off cell limit of 60,000 was       n/a       Kept as a ceiling at twice the estimate,    First placement run
                questioned as loose enough to pass a                  because synthesis settings alone move the   (instance count)
                design far larger than planned.                       count by half. The planned size of about
                                                                      30,000 instances is measured by the
                                                                      project's own count, and a die-area goal
                                                                      joins the limits at RTL freeze.

   S1           Channel 3 of L0 moves from 50 to 70, x̂ =    High      After ``rst_n``, after every memory test    ``resets`` run,
                70 is written to the history and a delta              and on ``CONTROL.CLEAR`` the hardware       ``events`` run
                of 20 is queued. ``rst_n`` then clears the            writes 0 to every history word and empties
                queue and the records, which are flops,               the activity records before any frame is
                while the history macro keeps 70. After               processed, and the host reloads the biases
                the biases are reloaded, the next feature             (interface, section 7.1, and
                of 70 equals x̂, no delta is sent, and the             specification, section 6.3).
                accumulators stay at the bias for good.
                Random history after power-up, or data
                left by a memory test, does the same.

   S2           The start of the memory test crosses from   High      Both ends of the request toggle and the     ``tap`` run
                tck to clk as a toggle. If ``rst_n``                  held mask are reset by ``rst_n`` alone,
                resets only the clk copy, a reset after               never by the TAP reset (specification,
                one test leaves the TAP toggle at 1                   section 6.4).
                against a copy of 0. This starts a new
                test, which overwrites every macro,
                weights included.

   S3           A host accumulator write stalls stage 0     High      A host accumulator access is a beat of its  ``hostmem`` run
                for one slot in cycle 14. Port A is free              own. It reads with forwarding, merges or
                in cycle 15, but port B only in cycle 19,             returns the byte in stage 4, writes in
                since the beats in flight still write.                stage 5 and enters the forward window
                With host priority the engine write due in            (specification, section 4.3).
                cycle 15 is lost. Waiting until cycle 19
                still lets a beat that had read the row
                overwrite the host value, and a host read
                misses the writes in flight.

   S4           ``rst_n`` pulses during a burst with        High      A framing flop in the SCK domain is set     ``resets`` run
                ``spi_cs_n`` low and is released after bit            while ``spi_cs_n`` is high and cleared by
                3 of a data byte. The cleared bit counter             ``rst_n``. The first byte after
                frames the next eight bits as a command,              ``spi_cs_n`` falls is marked as a
                and the rest of the data is taken as                  transaction start only while the flop is
                commands and addresses. The release is not            set, and the clk side opens a transaction
                synchronized to SCK.                                  only on a marked byte. The rest of the
                                                                      cut transfer is ignored (interface,
                                                                      section 3, and specification, section
                                                                      6.5).

   G1           A host writes one history byte while the    High      Every valid flag, tag and macro enable of   ``gate-idle``: no macro
                chip is idle. The encoder's gate opens for            a group is a term of its gate's enable, so  enable high in the idle
                the request and the port register loads               the edge that returns it to idle always     windows after a history
                the write, but in the next cycle no term              passes. The encoder's gate opens on its     write, the clear, reset
                of the planned enable is true, so the                 history port enable (specification,         and the memory test.
                register keeps the memory and write                   section 5.1).                               ``gate-idle-test``: the
                enables at 1 and the macro rewrites that                                                          encoder without that term
                word at every edge, about 8.6 mW. The last                                                        fails on ``u_hist``
                write of a clear and of a frame stay on                                                           ``A_MEN``
                the same way.

   G2           The host writes byte 0 of an accumulator    Medium    The stream gate of the sequencer opens on   ``gate-idle``: marks of
                row while idle. The settings mark of                  the settings mark itself, in the cycle in   every stream set after a
                ``host_regs`` rises one cycle after the               which the marks load (specification,        threshold write and an
                request, when the planned enable (a                   section 5.1).                               accumulator write while
                settings write) is already low, so the                                                            idle. ``gate-idle-test``:
                marks stay clear and the next frame skips                                                         the gate without the mark
                the layer with its new bias.                                                                      fails on the marks

   G3           The plan gave no budget for the enable      Medium    The budget is derived in section 5.1,       Sign-off ``slack``,
                paths. The engine's gate clocks 1,067                 about 7.9 ns against 9.4 ns between         gating checks in every
                flops across a channel three macros long,             registers. The enables are ORs of           mode and corner, release
                so its latch sees the edge 1.2 to 1.5 ns              registered flags and the stage 0 choice.    1.1 layout
                early, and an enable that repeats the                 The gate is kept whole, and sign-off times
                stage 0 choice has to fit what is left.               every gate's enable.

   G4           The gate latches are clocked early on       Low       The clock report leaves the gates out of    ``flow-clock``: skew and
                purpose, so counting them as registers                insertion and skew. Delay cells at the      insertion over registers
                fails the 0.6 ns skew check falsely. The              root of the register trunk are added only   only, macro lead
                gate delay lengthens the register                     while the lead is short of its target
                branches, so the lead of the macro clock              (specification, section 10).
                pins grows by about 0.35 ns.

   E1           Each wake register reaches its pad through  Medium    No net on the way from a register to an     ECO stage (``eco-patch``:
                three to five inverters, so the cone walk             output pad is taken by a cone, buffers and  no such net reused), ECO
                could take the register's own output net              inverters included, and the inner copy is   fill timing, sign-off
                as nearest leaf and add a gate load of 7              used (specification, section 13.1). The     ``slack`` on the ECO part
                to 13 fF to the wake output path, 30 to 57            ECO record compares the wake output slack
                ps off its +0.129 ns margin with fill.                with release 1.1.

   E2           The bounds of the ECO plan did not follow   Medium    Bounds derived again from counted nets      Sign-off ``goals`` of the
                from their own derivation (copied cells               with margins for delay-cell chains: 700     ECO configuration,
                each add a net, repair may need chains of             cells added, 2,000 nets rerouted as the     ``eco-report``
                delay cells), the net bound had no margin,            sign-off command counts them, and no start
                and no goal held them.                                cell moved, as goals and in the ECO report
                                                                      with the same count (section 13.4).

   E3           The test chapter and the chain list gave    Low       The chain list of release 1.2 is generated  ``eco-gatesim`` (flush
                release 1.1's chains (892 and 891 flops).             from the ECO's chain file, and the test     and random shift through
                A 1.2 part has 7,148 flops in chains of               chapter gives the chains of both releases   all eight chains of the
                894 and 893, so 892-cycle loads mis-                  (interface, section 8.2).                   ECO netlist)
                compare on every pattern.

   E4           The "cycle in which a frame ends" was not   Low       The decision cycle is defined at the pins,  ECO bench run ``confirm``
                tied to the pins, and a host cannot time              and the order of a write during
                an SPI write to a ``clk`` cycle, so a                 ``STATUS.BUSY`` against the decision is
                bench could expect a write of ``WAKE`` in             free (interface, sections 7.3 and 7.4).
                the two cycles after the decision to leave
                the bit at 1.

   E5           The spare-cell set for the next release     Low       Figures corrected: 550 cells, 1.2% of the   Specification, section
                was given as 500 cells and 0.6% of cell               cell area, 0.2 points of utilization,       13.3 (no run)
                area; its own list makes 550 cells and                which the next floorplan must allow for.
                1.24%.

   E6           Figures of the ECO plan named no run, and   Low       Figures cite the ECO run record, and the    Run record ECO 1 of
                the clock-gate table still gave the wake              clock-gate table gives the new enable term  release 1.2
                settings enable without the clear start.              (specification, sections 5.1 and 13).
   N1           Spare flops were said to be clocked about   High      Not a fault of the layout: the tree         ``make flow-clock``
                1 ns before the other registers, since                builder balances the sinks below each       (shift, every corner)
                their gate drives four flops directly,                gate. In shift at the slow corner the
                which would break the shift skew and leave            spare flops' clock arrives at 2.461 to
                new paths from a used flop with hold                  2.596 ns against 2.461 to 2.700 ns for all
                misses that no spare cell can mend.                   registers. The clock report now gives the
                                                                      spare flops' insertion on its own.

   N2           A new status flag at an unmapped address    Medium    A spare register at ``0x0E``: its write     Floorplan check
                needs an address decode, a write strobe               strobe is kept as a net, and its eight      ``revision_cells`` (spare
                and a read-data term, about 15 cells, more            read bits come from metal-programmable      net kept), bench run
                than one group holds, because synthesis               cells of value 0, so a flag needs a spare   ``hostmem``
                keeps nothing for unmapped addresses.                 flop and two gates (specification, section
                                                                      13.4; interface, section 6).

   N3           ECO 1 needed about 320 gates, and the       Medium    The specification states what the set       Specification, section
                whole set holds 150 A22OI and NAND2 gates             serves: about 18 gates and 4 flops from     13.1 (no run)
                in groups of 18 logic cells, so the set               one group, and a few groups for a change
                does not serve a change of that size.                 of about 50 gates. A change of ECO 1's
                                                                      size stays an all-layer ECO (section
                                                                      13.1).

   N4           The checks of the set reject every metal-   Medium    Used spare cells are listed in the flow     Floorplan check
                only change, since a used cell is no                  settings (``spare_cells_used``), which      ``spare_cells`` and
                longer tied and a flipped revision bit no             keeps their place and master checked and    ``revision_cells``
                longer gives this release's code. Test                leaves their wiring to the change, and the
                patterns were not mentioned.                          codes of the release stand in the settings
                                                                      too. Patterns are generated again for a
                                                                      changed part (section 13.4).

   N5           A spare flop has no clock in functional     Medium    The spare flops close the chains, in        Sign-off ``constrained``
                mode, so the scan input of a flop behind              placement order among themselves, so only   and ``clocks`` in every
                it on the chain is an unconstrained                   the gated scan output follows them. Their   mode
                endpoint in ``func`` and ``bist``.                    gate takes ``test_mode`` on its enable, so
                                                                      timing sees their clock in ``shift`` and
                                                                      ``capture`` (sections 8.1 and 13.3).

   N6           Wires of a metal-only change run up to 743  Low       No cell added: the set is as section 13.1   Next ECO (no run)
                um between ``_1`` cells, with no diode or             sizes it. The change's route repairs
                buffer to add.                                        antennas with metal jumpers
                                                                      (``flow/eco_route.tcl``), and a long
                                                                      connection is made from the nearest group
                                                                      or through a spare inverter pair.

   N7           With release 1.2's outline the spare set    Low       The figures are given with and without the  Floorplan check
                lifts utilization over 53%.                           set, placed and final, and the outline      ``utilization``
                                                                      keeps the die within its goal
                                                                      (specification, section 13.1).

   N8           The grid figures used a core width that     Low       The grid is derived from the outline of     Floorplan check
                differed from the layout.                             release 2.0, which is release 1.2's, and    ``spare_cells`` (grid and
                                                                      every figure of section 13.2 comes from     farthest site)
                                                                      the placement run.

   N9           One gate serves the four flops of a group,  Low       The rule is stated: the flops of a group    Specification, section
                so two changes with different enables                 share one functional clock, and a change    13.4 (no run)
                cannot share a group.                                 with another enable takes another group
                                                                      (section 13.4).

   N10          The IDCODE manufacturer field, which the    Low       Its eleven bits come from metal-            Floorplan check
                integrator replaces, was fixed in the base            programmable cells as the revision bits do  ``revision_cells``, bench
                layers.                                               (interface, section 8.3).                   run ``tap``
   W1           The root enable was said to settle 8.9 ns   Medium    The trial route measured it: 1.09 ns of     ``signoff`` ``slack``
                into the cycle because the decision term              slack, 0.17 ns with the fill. The root      and ``make fill-timing``
                comes from a register through two gates.              enable now comes from two registers, the    on the ECO layout, the
                It settles at 6.19 ns after a chain of                engine's ``sum_wake`` and the bus request,  gating check on
                repair buffers, so the claimed figure had             which cover every decision cycle and write  ``spare_clock_gate/GATE``
                no basis and the margin was not shown.                strobe, with 3.94 ns of slack (section      (section 13.7)
                                                                      13.7).

   W2           Hold from the early-clocked wake registers  Medium    Measured, not estimated: at least 0.32 ns   ``signoff`` ``slack``,
                into the flags: the bit-kept nets start up            of hold slack into the flags at the fast    hold at the fast corner
                to 0.8 ns before the flags' clock at the              corner, with no delay cell, and the wake    in every mode
                fast corner, and an estimate left 0.07 ns,            registers' setup slack after the new load
                which a metal-only change could not mend.             on ``conf`` (0.64 ns) is stated.

   W3           The plan counted 33 spare cells taken; its  Low       30 of the 550 spare cells, and 32 cells     Floorplan check
                table holds 30 of the 550, and 32 with the            of the set with the two clock gates, as     ``spare_cells`` on the
                two clock gates.                                      the flow settings list them.                ECO layout

   W4           The read buffers that the flags drive are   Low       The settings of the change list them        Floorplan check
                no longer fed by a tie, which the revision            (``revision_bits_used``); the check holds   ``revision_cells`` on the
                check fails, and the plan named only                  them placed, fixed and driven by logic,     ECO layout, and its
                ``spare_cells_used`` and the codes.                   and every other bit to the codes of 2.1.    negative run

   W5           The test chapter and the specification      Low       The interface (section 8.2) and the         Bench run ``resets``
                still said that every spare flop has its              specification (sections 8.1 and 13.3)       on the patched RTL, and
                reset tied off and captures 0, and the                state that the four flags reset to 0 and    the chain list of the
                spare-connection table put ``scan_en`` on             capture their next state, and section       ECO layout
                a gate's ``SCE`` where the plan puts                  13.4 gives ``test_mode`` on ``SCE``.
                ``test_mode``.

   W6           Found after the review, by the check of     Medium    The flags take the flops of group 16,       ``make views-test`` and
                the hand-off constraints on the trial                 which head the spare run of chain 5 behind  sign-off ``constrained``
                route: the flops of group 12 follow an                a functional flop, and the logic stays in   on the ECO layout
                unused spare flop of group 9 on chain 3,              groups 12 and 13. The specification names
                so in ``func`` the first flag's scan input            the six groups whose flops can be taken
                had no timed start.                                   so (section 13.7).

   D1           The sign-off configuration of the           High      The rectangle's own points, one on each     ``make power-sources``
                rectangular die gave the IR-drop sources              strip of each of the 12 core supply pad     on both dies, with its
                at the L's pad positions: 22 of its 24                connections, checked against the power      negative run (the other
                points lay on no shape of their net in                grid's DEF in CI                            die's points), sign-off
                the power-grid stage, so the drop would                                                           ``ir`` of ``signoff-11``
                have been judged from one VSS pad and no
                VDD pad.

   D2           The specification and a settings comment    Low       The gaps are given as 190 um                Floorplan check
                gave the accumulator-row gaps as 173 um;              (specification, section 9.3)                ``acc_rows`` (no run
                the macro report gives 190.45 um on both                                                          needed)
                dies.

   D3           The comment of the rectangular die's        Low       Not adopted: the comment stands in the      None; the die-area goal
                locked limits gives 2.69 over 5.08 mm2 and            locked limits, whose goal of 9.0e6 um2 is   is judged by sign-off
                widths up to 2,630 um; the plan gives                 right. The plan's figures are those of      ``goals``
                2.683 over 5.064 mm2, and widths up to                section 9.5.
                about 2,700 um fit the goal.

   H1           The specification said the grade is         High      Section 14 states that the grade keeps      ``signoff run`` of
                signed off at both clocks, but the wake               one open miss, the wake outputs at          ``kws_chip_110``, with
                outputs cannot meet 4 ns at 9.09 ns: at               -0.68 ns, listed in ``signoff/pending``     the pending rows'
                best 0.52 + 0.76 + 0.36 + 3.57 = 5.21 ns              with their figure, and that only the        figures
                against 4.79 ns.                                      100 MHz configuration can sign the layout
                                                                      off. No exception is added.

   H2           The layouts of 3.0 and 3.1 read the same    High      The codes stay, as the function does.       Chain list of
                codes, but their chains are stitched in               Release 3.1 replaces the L-shaped layout    ``kws_chip`` generated
                placement order, so a tester that picks               of 3.0, the interface's chain list is       from the 3.1 layout,
                the chain list by IDCODE would shift a                3.1's, and a 3.0 die must be tested with    scan shift on its final
                3.1 die with 3.0's list.                              its own build's list (specification,        netlist
                                                                      section 14.7).

   H3           The interface and sections 1, 5, 7 and 8.2  Medium    Both periods named in those sections and    Bench at 9.09 ns
                of the specification described a 100 MHz              in the interface's clock table.             (``kws_chip_110``
                part only.                                                                                        ``bench``, ``gatesim``)

   H4           The memory test was said to take the same   Low       The test takes 10,244 cycles; the bench     ``kws_chip_110``
                10,285 cycles at 9.09 ns, but the request             counts 10,314 from the request at 9.09 ns   ``bench`` run
                crosses from ``tck``, whose periods are               and 10,285 at 10 ns (section 14.4).         ``test=bist``
                more ``clk`` cycles at 9.09 ns.

   H5           The 110 MHz power bound (1.0 to 1.122       Medium    Bound from P + 0.1001 (P - L) - 1% to       ``make power-grade`` and
                times the 100 MHz figure) passed a run                1.1001 P + 1%, with the leakage L of the    its negative runs
                left at 10 ns, and its 2% stood on the                same analysis, and the period of each run
                wrong side, since ``sck`` activity only               checked (section 14.5).
                lowers the ratio.

   H6           The 5% bound against release 3.0 at         Medium    The rule at 100 MHz is that of section 12   ``make power-grade``,
                100 MHz was looser than section 12's 2%               against 2.1, with 3.0 as the base, and      ``power-previous`` and
                rows, so a figure could pass one and fail             section 12's rows apply at 100 MHz only.    ``power-targets`` on the
                the other, and it was not derived.                                                                100 MHz figures

   H7           Section 14.4 claimed a margin for every     Low       The gating checks are a class of section    ``flow/path_classes.py``
                class, but the clock-gating checks had no             14.1 (+1.45 ns on 3.0's layout at           and sign-off ``slack``
                figure, and their 7.9 ns enable budget of             9.09 ns), and section 5.1 gives the
                section 5.1 is 6.99 ns at 9.09 ns.                    budget at both periods.

   H8           Section 14.6 claimed the same netlist at    Low       The thread counts compared are named (4     Run record Release 3.1,
                any thread count, and put the two cell                and 6), and the run that rebuilt the        section 3
                counts of 3.0 down to a commit with no                37,094-cell netlist from the older
                run that showed it.                                   constraints is given.

   ===========  ==========================================  ========  ==========================================  =========================
