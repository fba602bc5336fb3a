.. ------------------------------------------------------------------
.. views_first.rst    First hand-off views of the chip, read back
.. ------------------------------------------------------------------

==========================================
First hand-off views
==========================================

1 Run
=====

``make views`` (``flow/views.mk``) builds the hand-off views of the final
database into ``build/views`` and reads each one back once, in a fresh
session of the tool that would consume it. The views were built on
commit ``8c05e43``, from ``build/flow/final.odb`` and ``final.def`` as
the flow wrote them at 06:23, and from ``build/flow/kws_chip.gds`` as
``make gds`` wrote it at 03:53. The flow run at 06:23 routed the same
wires as the one that the GDS was streamed from: the SPEF extracted from
either DEF is the same, byte for byte. Until the Makefile includes the
file, the target runs as::

   make -f Makefile -f flow/views.mk views THREADS=4 \
       -o build/flow/final.def -o build/flow/final.odb -o build/flow/kws_chip.gds

The ``-o`` options kept make from streaming the GDS again on this
working tree, whose ``final.def`` is newer than its GDS; without them
``make views`` runs ``make gds`` first (202 s and 474 s in the flow's
last two runs). On a fresh build the target depends on ``final.odb``
and the GDS, so it runs the whole flow first.

From an empty ``build/views`` the run took 72 s of wall time at
``THREADS=4`` (tool versions in ``tools/README.rst``). Every
step's time is in ``build/views/logs/times.txt``: extraction 19.6 s,
the three Liberty sessions 2.0 to 2.4 s each, the abstract and both
netlists 1.0 s, each mode's SDC under 0.3 s; the read-backs 0.1 s (each
Liberty model with the LEF), 2.8 s (netlist), 7.4 s (netlist with
supplies), 8.8 s (SPEF), 4.3 to 4.7 s (each SDC) and 4.2 s (GDS). A
second ``make views`` with nothing changed only prints the table
``build/views/views.rpt``.

2 Views
=======

.. table:: Views and their read-back

   ============================  ==========  =======================================================  =========
   File (``build/views``)        Size        Figures of the read-back                                 Read-back
   ============================  ==========  =======================================================  =========
   ``kws_chip.gds``              227.2 MB    KLayout: one top cell ``kws_chip``, box (0, 0) to        PASS
                                             (3312, 2952) um, the die of the LEF; 404 cells, 57
                                             layers; 24 seal-ring shapes on EdgeSeal; fill on
                                             every metal (Metal1 157,572 to Metal5 410,263 shapes)
   ``kws_chip.lef``              783.5 kB    MACRO ``kws_chip`` 3312 x 2952 um, 37 pins (33           PASS
                                             signal on Metal5, VDD, VSS, IOVDD, IOVSS on the
                                             TopMetal2 bond pads), read with each Liberty below
   ``lib/kws_chip_slow.lib``     59.1 kB     1.08 V 125 C; 37 pins, 56 arc sets; clk to wake[0] at    PASS
                                             5 pF 5.062 / 4.437 ns (flat 5.057 / 4.439); least
                                             periods clk 9.62, spi_sck 7.07, jtag_tck 5.14 ns
   ``lib/kws_chip_typ.lib``      57.9 kB     1.20 V 25 C; clk to wake[0] 3.120 / 2.551 ns (flat       PASS
                                             3.117 / 2.553); least periods 5.89, 4.51, 3.24 ns
   ``lib/kws_chip_fast.lib``     58.3 kB     1.32 V -40 C; clk to wake[0] 2.199 / 1.701 ns (flat      PASS
                                             2.198 / 1.702); least periods 3.84, 3.14, 2.14 ns
   ``kws_chip.v``                11.8 MB     linked on the kit's LEF and slow Liberty: 199,533        PASS
                                             instances as in the DEF, 46,611 nets, 33 ports; the
                                             314 without Liberty are pad fillers, corners, bond pads
   ``kws_chip.pg.v``             16.9 MB     linked on the kit's LEF: 199,533 instances, 37 ports;    PASS
                                             all 399,593 supply pins on VDD (199,488), VSS
                                             (199,477), IOVDD (314) or IOVSS (314)
   ``spef/kws_chip.nom.spef``    55.1 MB     read onto ``kws_chip.v`` without a warning: 46,383       PASS
                                             nets; 227 drivers unannotated
   ``sdc/kws_chip.func.sdc``     8.6 kB      clocks clk 10, sck 40, tck 100 ns, all propagated;       PASS
                                             check_setup: 10 inputs without delay, 8 untimed ends
   ``sdc/kws_chip.bist.sdc``     9.6 kB      as func, and the 17 BIST enables held at 1               PASS
   ``sdc/kws_chip.shift.sdc``    10.8 kB     clk 40 ns; check_setup: 2 inputs without delay           PASS
   ``sdc/kws_chip.capture.sdc``  10.8 kB     clk 40 ns; check_setup: 2 inputs without delay           PASS
   ============================  ==========  =======================================================  =========

How each was built and read back:

- The GDS is a copy of ``make gds``'s, checked in KLayout (``flow/views_gds.py``).
- The LEF abstract (``write_abstract_lef``, default bloat) and both
  netlists (``write_verilog``, with and without ``-include_pwr_gnd``)
  come from one session of the layout tool on ``final.odb`` (``flow/views.tcl``).
  Both netlists keep every instance, fill included, as ``final.v`` does.
- Each Liberty model comes from a session of its own with only that
  corner's standard cells, pads and both SRAMs loaded
  (``flow/views_liberty.tcl``), the functional constraints from
  ``build/views/work/func_no_driver.sdc`` (``flow/views_sdc.py`` copies
  ``func.sdc`` with its sources and leaves out the one
  ``set_driving_cell`` line), and the SPEF with its capacitance spread
  by 1.12, 1.00 and 0.88 as ``corners.tcl`` spreads it. Read back in
  OpenROAD: ``read_lef`` of the abstract and ``read_liberty`` of the
  model without a warning, LEF pins and Liberty ports equal, and a
  wrapper top that holds ``kws_chip`` as a macro links and times with
  propagated clocks and the constraints' 5% derates. The arrival at
  ``wake[0]`` and each clock's least period must match those of the flat
  design in the session that wrote the model (0.5% or 10 ps); they do
  within 5 ps and 0.01 ns.
- The SPEF comes from OpenROAD's extractor on ``final.def`` with
  ``IHP_rcx_patterns.rules`` (``flow/views_extract.tcl``), as
  ``extract.tcl`` and sign-off extract.
- Each mode's SDC is ``constraints/MODE.sdc`` read on ``final.odb`` with
  the clock tree built and written back by ``write_sdc``
  (``flow/views_mode.tcl``). These keep ``set_driving_cell`` and
  ``set_load``: they describe the chip on its board. Read back in
  OpenROAD on ``kws_chip.v`` with the project's ``read_flow_sdc``, which
  stops on any name that matches nothing; every clock must be
  propagated, and ``check_setup`` may only warn of ports without delay
  and untimed ends (the scan ports and resets that the modes bound with
  ``set_max_delay``). This read-back was later made to compare each
  file with its mode's own constraints and to name these ports and ends
  (Hand-off SDC read-back, section 3).

3 Read-back on bad views
========================

``make views-test`` (23 s) gives the read-back nine bad views in
``build/views_test``; each must fail with its reason named, and each did:

.. table:: Bad views

   ==========================================  ====================================================================
   Bad view                                    FAIL line (shortened)
   ==========================================  ====================================================================
   Liberty cut in half                         read_liberty: STA-1866 line 766, unterminated string constant
   slow model read as the fast one             no library kws_chip_fast in the file
   fast model written with slow loaded too     least period of clk is 9.62330 ns in the model, 3.84 ns flat
   LEF without wake[3]                         Liberty port wake[3] has no LEF pin
   SDC naming a missing port                   constraints name objects that do not exist: port 'no_such_port'
   netlist with an unknown cell                link_design: ORD-2013 LEF master sg13g2_no_such_cell not found
   supply pin cut in the supply netlist        1 supply pins off the supply nets: ANTENNA_1/VDD
   SPEF cut in half                            read_spef: STA-1670 line 1095164, syntax error
   GDS cut at 1 MB                             KLayout cannot read it: Unexpected end-of-file
   ==========================================  ====================================================================

``make views`` itself failed (exit 2) with a Liberty cut to 30 kB in
place of ``lib/kws_chip_slow.lib``, and passed again once it was
rebuilt.

4 Warnings that mattered
========================

- One corner a session matters here too. With slow and fast loaded
  together, the fast model took the slow corner's least periods
  (9.62 ns for clk against 3.84 ns, 7.07 against 3.14 for spi_sck); its
  clock-to-output stayed right. The read-back compares the least
  periods, and fails on such a model (section 3).
- The model writer leaves out path exceptions with ``-through`` or
  ``-to`` (its message is kept in ``tools/README.rst``): the false path ``-from spi_cs_n -through
  u_pad_spi_miso/c2p_en -to spi_miso`` of ``ports.tcl`` is lost, and the
  models keep four combinational arcs ``spi_cs_n`` to ``spi_miso``. A
  top that times the models must carry a false path from ``spi_cs_n`` to
  ``spi_miso`` itself, or it sees the 9 ns miss that the comment in
  ``ports.tcl`` explains.
- The models carry no derate: a top applies the 5% of ``clocks.tcl``
  to them, as the read-back does (without it clk to wake[0] reads 4.82
  ns for 5.06 at the slow corner).
- With the layout tool's current version the driver does not enter the arcs: the typical
  model written from ``func.sdc`` with its ``set_driving_cell`` line is
  byte for byte the one written without it. The copy without the line is
  kept, so that a later version that reads it writes the same arcs.
- The models' ``voltage_map`` gives IOVDD the core voltage (1.08, 1.20,
  1.32 V), where the pad Liberty has 3.0, 3.3 and 3.6 V. Timing is not
  affected; a tool that checks supplies by voltage would be.
- ``ORD-2122``: in ``kws_chip.v`` the pin of each of the 23 supply bond
  pads is written as ``1'b1`` or ``1'b0``, as in ``final.v``; in
  ``kws_chip.pg.v`` they sit on their supply nets.
- The SPEF leaves 227 drivers unannotated: 192 are the unused B_DOUT
  pins of the six dual-port SRAMs, one an unused Q_N, and the rest
  output pads and input ports whose nets to the bond pad have no routed
  wire (the bond pad abuts the pad). The read-back allows up to 1% of
  the nets.

5 Not done
==========

- One SPEF only. The platform has one rule set, ``IHP_rcx_patterns.rules``
  (``rcx_patterns.rules`` is a link to it), with one model (index 0,
  written ``nom``). The flow's slow and fast wires are that SPEF with the
  capacitance spread by 1.12 and 0.88 when it is read; no spread copy is
  handed off. The kit's ``libs.tech/librelane/openrcx`` holds min, nom
  and max rules made for Magic; the flow does not use them and neither
  do the views.
- The kit has fast SRAM Liberty at -55 C only: the fast model mixes
  cells and pads at -40 C with SRAMs at -55 C, as the flow's fast corner
  does.
- Timing models of the functional mode only; none of bist, shift or
  capture.
- The GDS was not streamed again for this run (see section 1); the LEF
  and netlists were not compared against the GDS beyond its box.
- ``flow/views.mk`` is not yet included in the Makefile.
