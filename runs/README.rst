.. ------------------------------------------------------------------
.. README.rst    Table of layout and synthesis runs
.. ------------------------------------------------------------------

==========================================
Runs
==========================================

Each run below was made from the commit it names, with ``THREADS=4`` or
``8``. Timing is the worst setup slack at the slow corner (1.08 V, 125 C)
with the flow constraints, 5% derate and 0.3 ns uncertainty; before the
clock tree the clocks are ideal. Area is the standard-cell area; the
macros add 1,897,330 um2. A record of each run that decided something
lies beside this table.

.. table:: Runs

   ================  =========  ==========  =========  =========  ==========  ===========  =====  ============  =============================================
   Run               Commit     Stage       WNS (ns)   TNS (ns)   Hold (ns)   Overflow     DRC    Area (um2)    Note
   ================  =========  ==========  =========  =========  ==========  ===========  =====  ============  =============================================
   ``synth-1``       21a30ef    synthesis   -1.76      --         --          --           --     624,600       Estimate of the layout, LANES = 8
   ``place-0``       (early)    placement   +0.19      --         --          7,995        --     --            Accumulator rows across the middle
   ``place-1``       (early)    placement   +0.46      --         --          0            --     --            Rows under the weight row, 170 um channel
   ``place-2``       21a30ef    placement   -0.087     -0.087     -0.647      0            --     776,467       Current RTL, 53% utilization (52.90%)
   ``route-A``       (flow)     ECO         +0.20      0          +0.31       1            0      805,793       First tree, SRAM branch of buffers
   ``route-B``       0f81128    final       +0.12      0          +0.35       1            0      808,259       SRAM branch of inverters, 529 hold cells
   ``signoff-1``     0f81128    sign-off    +0.269     0          +0.118      --           12     808,260       Whole run: 26 passed, 4 failed
   ``drc-fix``       7a4d70f    GDS         +0.12      0          +0.35       1            5,882  808,259       Kit deck; markers only in kit cells
   ``signoff-2``     7a4d70f    sign-off    +0.269     0          +0.118      --           0      808,259       27 passed, ir input, electrical open
   ``signoff-3``     489d445    sign-off    +0.269     0          +0.118      --           0      808,259       SIGNOFF OPEN: 29 passed, electrical open
   ``fill-1``        7a4d70f    fill        -0.050     --         +0.123      --           --     808,259       Grounded GDS fill in the timing: setup fails
   ``slew-1``        5664fa3    final       +0.24      0          +0.35       1            0      815,419       0.7 ns slew limit: +0.039 ns with fill
   ``signoff-4``     21a93b5    sign-off    +0.152     0          +0.117      --           0      815,419       Clean make signoff: OPEN, 28 passed
   ``release-1``     21a93b5    release     +0.152     0          +0.117      --           0      815,419       Release bars: FAIL on electrical alone
   ``drc-extra-1``   21a93b5    GDS         --         --         --          --           15     815,419       Extra DRC rules: Slt.c on pad connections
   ``gate-1``        16a8a96    sign-off    -0.028     -0.028     +0.111      none         0      827,965       34 clock gates; capture MISO ``scan_en`` fails
   ``gate-2``        5c0867f    sign-off    +0.066     0          +0.111      none         0      830,204       MISO ``scan_en`` branch of its own
   ``gate-3``        6cbd613    sign-off    +0.176     0          +0.115      none         0      826,396       Wake inner loads behind their own buffers
   ``signoff-5``     fff58df    sign-off    +0.176     0          +0.115      --           0      826,396       FAIL: ``ir`` feed points between strips
   ``gate-4``        4bf9237    sign-off    +0.244     0          +0.113      none         0      826,499       Hold repair off the wake pad paths
   ``signoff-6``     da8480e    sign-off    +0.244     0          +0.113      --           0      826,499       Clean make signoff: OPEN, 28 passed
   ``drc-extra-2``   da8480e    GDS         --         --         --          --           0      826,499       Extra DRC rules on the release GDS: clean
   ``release-2``     da8480e    release     +0.244     0          +0.113      --           0      826,499       Release bars: FAIL on electrical alone
   ``eco-1``         (work)     ECO         +0.15      0          +0.11       none         0      829,319       ECO 1, matches by simulation: not equivalent
   ``eco-2``         0e4e631    ECO         +0.243     0          +0.113      none         0      829,194       Every match proved: frozen, slack, DRC pass
   ``drc-extra-3``   0d65a70    GDS         --         --         --          --           0      829,194       Extra DRC rules on the ECO's GDS: clean
   ``signoff-7``     0d65a70    sign-off    +0.243     0          +0.113      --           0      829,194       Both parts; ECO OPEN, 29 passed, 33 of 34 steps
   ``gatesim-eco``   4ed252d    gate sim    --         --         --          --           --     829,194       ``eco-gatesim`` rerun on ``signoff-7``: pass
   ``release-3``     0d65a70    release     +0.243     0          +0.113      --           0      829,194       ECO release bars: FAIL on electrical alone
   ``signoff-8``     4ed252d    sign-off    +0.243     0          +0.113      --           0      829,194       Both parts: OPEN, 27 of 27 and 34 of 34 steps
   ``synth-2``       b91edcc    synthesis   -1.46      --         --          --           --     --            37,199 cells, 7,312 registers
   ``probe-20a``     db99516    sign-off    +0.143     0          +0.112      --           --     841,700       First spare set: 3 faults (section 4)
   ``probe-20b``     f21f1b6    sign-off    +0.238     0          +0.114      --           --     842,890       Logic and timing pass, die 9.777 mm2
   ``power-20``      (work)     power       --         --         --          --           --     --            Idle 3.200, 2.785, 2.773, 2.752 mW
   ``probe-20c``     da76aea    sign-off    --         --         --          --           0      845,322       Layout, decks, power and IR pass
   ``proofs-2``      5afebe3    proofs      --         --         --          --           --     --            3 proofs, 3 negative cases as expected
   ``ci-20``         4b0cde4    CI          --         --         --          --           --     --            11 of 11, 5 min 16 s
   ``signoff-9``     da76aea    sign-off    +0.167     0          +0.114      --           0      845,322       Clean make signoff: OPEN, 28 passed
   ``drc-extra-4``   da76aea    GDS         --         --         --          --           0      845,322       Extra DRC rules on the 2.0 GDS: clean
   ``release-4``     da76aea    release     +0.167     0          +0.114      --           0      845,322       Release bars: FAIL on electrical alone
   ``ci-21``         146bf52    CI          --         --         --          --           --     --            11 of 11, 4 min 36 s
   ``eco-steps-1``   9ff38a0    ECO         +0.09      0          +0.34       --           0      845,322       2.1, flags in group 12: 32 of 34 steps
   ``ci-22``         9ff38a0    CI          --         --         --          --           --     --            12 of 12, 7 min 50 s
   ``eco-steps-2``   55f6436    ECO         +0.09      0          +0.34       --           0      845,322       2.1, group 16: 34 of 34; root +0.17 with fill
   ``eco-trial-3``   1143145    ECO         +0.09      0          +0.34       --           0      845,322       2.1, root enable from registers: +3.94
   ``signoff-10``    5050596    sign-off    +0.167     0          +0.114      --           0      845,322       2.0 OPEN 28 passed; 2.1 OPEN 29 passed
   ``drc-extra-5``   1143145    GDS         --         --         --          --           0      845,322       Extra DRC rules on the 2.1 GDS: clean
   ``release-5``     5050596    release     +0.167     0          +0.114      --           0      845,322       2.1 release bars: FAIL on electrical alone
   ``ci-23``         9c1391a    CI          --         --         --          --           --     --            12 of 12, 8 min 55 s
   ``rect-1``        cd73b32    final       +0.21      0          +0.11       80           1      836,645       Rectangle, first route: TM2 spacing at a pad
   ``rect-2``        e15c3a3    final       +0.16      0          +0.11       80           0      836,422       Straps off the side pad connections
   ``rect-B2``       eef7bcb    final       +0.33      0          +0.12       1            0      --            100 um weight band, loads split off ways
   ``ci-24``         eef7bcb    CI          --         --         --          --           --     --            17 of 21: rectangle checked the L's layout
   ``ci-25``         f980ede    CI          --         --         --          --           --     --            21 of 21, 7 min 44 s, both dies
   ``fill-3``        1bbed18    fill        +0.062     --         +0.115      --           --     --            L with the fill, wake wires kept free
   ``signoff-11``    1bbed18    sign-off    +0.182     0          +0.115      1            0      840,328       3.0 ``kws_chip``: OPEN, 29 passed, 33 of 33
   ``signoff-11``    1bbed18    sign-off    +0.400     0          +0.117      none         0      843,041       3.0 ``kws_chip_rect``: OPEN, 29 passed
   ``release-6``     1bbed18    release     +0.182     0          +0.115      --           0      840,328       3.0 ``kws_chip``: FAIL on electrical alone
   ``release-7``     1bbed18    release     +0.400     0          +0.117      --           0      843,041       3.0 ``kws_chip_rect``: FAIL on electrical alone
   ``ci-26``         1d2adec    CI          --         --         --          --           --     --            21 of 21, 8 min 52 s, both dies
   ``drc-extra-6``   1bbed18    GDS         --         --         --          --           0      840,328       Extra DRC rules, 3.0 ``kws_chip``: clean
   ``drc-extra-7``   1bbed18    GDS         --         --         --          --           0      843,041       Extra DRC rules, 3.0 ``kws_chip_rect``: clean
   ``ci-27``         f8e2f80    CI          --         --         --          --           --     --            27 of 27, 13 min 54 s, three configurations
   ``a1``            (work)     final       -0.929     --         +0.34       none         0      851,725       9.09 ns: wake budget at 9.09 ns in the flow
   ``a2``            (work)     final       -0.986     --         +0.34       none         0      --            Wake registers on their own ways
   ``a3``            (work)     final       -0.970     --         +0.34       none         0      --            Wake registers at their pads
   ``a4``            (work)     final       -0.739     --         +0.34       none         0      849,560       Flow keeps the wake outputs' 100 MHz budget
   ``t1``-``t4``     (work)     clock tree  --         --         --          --           --     --            Tree trials on a4's placement (record 3.1)
   ``signoff-12``    e78b1f4    sign-off    +0.400     0          +0.117      none         0      843,041       Rectangle OPEN, 33 of 33; L rebuilt at 10 ns
   ``ci-28``         e78b1f4    CI          --         --         --          --           --     --            27 of 27, 11 min 52 s
   ``a9``            (work)     final       -0.683     --         +0.35       none         0      848,072       scan_out budget, ECO wake margin: fill passes
   ``signoff-13``    f65a7d7    sign-off    +0.227     0          +0.115      none         0      848,072       3.1 ``kws_chip``: OPEN, 29 passed, 38 of 39
   ``signoff-13``    f65a7d7    sign-off    -0.683     -2.365     +0.115      none         0      848,072       3.1 ``kws_chip_110``: OPEN, 28 passed (slack, electrical)
   ``signoff-13``    f65a7d7    sign-off    +0.400     0          +0.117      none         0      843,041       ``kws_chip_rect``: OPEN, 29 passed, 33 of 33
   ``ci-29``         f65a7d7    CI          --         --         --          --           --     --            27 of 27, 12 min 8 s
   ``release-8``     f65a7d7    release     +0.400     0          +0.117      --           0      843,041       Rectangle: FAIL on electrical alone, 30 passed
   ``release-9``     f65a7d7    release     +0.227     0          +0.115      --           0      848,072       L, 10 ns: FAIL on electrical alone, 30 passed
   ``release-10``    f65a7d7    release     -0.683     -2.365     +0.115      --           0      848,072       L, 9.09 ns: FAIL on slack, electrical; 29 passed
   ``drc-extra-8``   f65a7d7    GDS         --         --         --          --           0      848,072       Extra DRC rules on the 3.1 L GDS
   ``q32-L``         3879e50    sign-off    +0.369     0          +0.117      none         0      846,764       3.2 L working build at 10 ns: slack, electrical
   ``q32-L110``      3879e50    sign-off    -0.541     -2.035     +0.117      none         0      846,764       The same at 9.09 ns: wake outputs miss
   ``q32-R``         3879e50    sign-off    +0.244     0          +0.125      none         0      842,161       3.2 rectangle working build: slack, electrical
   ``ci-30``         0e7a30f    CI          --         --         --          --           --     --            27 of 27, 18 min 52 s beside two GDS runs
   ``signoff-14``    0e7a30f    sign-off    +0.244     0          +0.125      none         0      842,161       3.2 ``kws_chip_rect``: OPEN, 29 passed, 33 of 33
   ``signoff-14``    0e7a30f    sign-off    +0.369     0          +0.117      none         0      846,764       3.2 ``kws_chip``: FAIL on parasitics, 39 of 39
   ``drc-extra-9``   0e7a30f    GDS         --         --         --          --           0      846,764       Extra DRC rules, 3.2 L GDS before the reroute
   ``drc-extra-10``  0e7a30f    GDS         --         --         --          --           0      842,161       Extra DRC rules on the 3.2 rectangle GDS
   ``release-11``    0e7a30f    release     +0.244     0          +0.125      --           0      842,161       3.2 rectangle: FAIL on electrical alone, 30 passed
   ``reroute-1``     3cf9419    ECO         +0.369     0          +0.117      none         0      846,764       ``net7416`` routed again: parasitics pass
   ``signoff-15``    3cf9419    sign-off    +0.369     0          +0.117      none         0      846,764       3.2 ``kws_chip``: OPEN, 29 passed, 40 of 40
   ``signoff-15``    3cf9419    sign-off    -0.541     -2.035     +0.117      none         0      846,764       3.2 ``kws_chip_110``: OPEN, 28 passed (slack, electrical)
   ``release-12``    3cf9419    release     +0.369     0          +0.117      --           0      846,764       3.2 ``kws_chip``: FAIL on electrical alone, 30 passed
   ``ci-31``         3cf9419    CI          --         --         --          --           --     --            28 of 28, 19 min 21 s beside two sign-off runs
   ``drc-extra-11``  3cf9419    GDS         --         --         --          --           0      846,764       Extra DRC rules on the final 3.2 L GDS
   ================  =========  ==========  =========  =========  ==========  ===========  =====  ============  =============================================

Notes on the rows:

- ``synth-1``: ``cells 36550``, ``registers 7287``; the slack is the
  synthesis estimate of the layout, whose worst paths (activation
  multiplier, engine stage 4) met timing after placement. See the record
  First synthesis at eight lanes.
- ``place-0`` and ``place-1`` ran on an earlier netlist of the same RTL
  family with the scan-input pads added by hand; they are the first and
  the chosen floorplans of the record Placement floorplan runs, where
  the WNS is that of the ``clk`` group.
- ``place-2``: WNS and TNS are of all groups; the worst path is the
  ``spi_mosi`` input at ideal clocks (-0.087 ns), the ``clk`` group has
  +0.46 ns. Hold is at ideal clocks, before any repair.
- ``route-A`` and ``route-B``: setup and hold at the slow corner with the
  flow's extraction; overflow is that of global routing before the
  detailed router, which ends with 0 violations. See the record First
  clock tree and route.
- ``signoff-1``: slack as sign-off reads it over every mode and corner;
  DRC counts the 800 um density windows that failed. See the record
  First whole sign-off run.
- ``drc-fix``: DRC is the kit's deck on the final GDS; the markers are
  the bond pad against its I/O cell (762) and SRAM pins off grid (5,120).
  See the record First DRC of the chip GDS.
- ``signoff-2``: the recorded run (``runs/signoff.csv``); its ``ir``
  check stopped on a feed point that the grid change had moved, and
  passed at 0.33% once the point was mended. See the record Second whole
  sign-off run.
- ``fill-1``: slack with the fill of the GDS drawn into a copy of the
  routed database as grounded shapes, worst over every mode at the slow
  and fast corners. See the record Fill in timing and strict antenna
  deck.
- ``slew-1``: the flow's own slack at the slow corner; with grounded
  fill the worst setup is +0.039 ns. The same record.
- ``signoff-4``: the first ``make signoff`` from a clean checkout, whose
  figures are in ``runs/signoff.csv``; DRC counts the sign-off ``drc``
  items that failed. See the record Clean rebuild and sign-off.
- ``release-1``: ``signoff run --release`` on the build of
  ``signoff-4``; every check passes but the open ``electrical``. See
  the record Release 1.0.
- ``drc-extra-1``: ``make drc-extra`` on the release 1.0 GDS; DRC counts
  the markers of the kit's extra rules. See the record Extra DRC rules.
- ``gate-1`` to ``gate-3`` and ``gate-4``: the gated RTL of release 1.1,
  each layout timed by sign-off's ``slack`` and ``clocks`` checks alone;
  WNS is the worst setup over every mode and corner, TNS that of the
  failing mode. See the record Clock gates of release 1.1.
- ``signoff-5``: ``make signoff`` from a clean checkout. The sign-off
  command failed ``ir``, whose feed points still lay at the middle of
  the pad connections, now the gap between their two strips, and the
  negative run of ``power-targets`` passed idle against a quarter of the
  baseline. Setup with grounded fill was +0.015 ns, on a wake output.
  All three were fixed before ``signoff-6``.
- ``signoff-6``: ``make signoff`` from a clean checkout of the release
  1.1 commit; all 27 own steps passed, and the figures are in
  ``runs/signoff.csv``. See the record Release 1.1.
- ``drc-extra-2``: ``make drc-extra`` on the GDS of ``signoff-6``. See
  the record Extra DRC rules.
- ``release-2``: ``signoff run --release`` on the build of
  ``signoff-6``. See the record Release 1.1.
- ``eco-1``: the first ECO 1 layout in a working folder, timed by the
  flow (slow setup, fast hold). Its nets were taken on simulated values
  alone, and the equivalence check of its final netlist ended without a
  proof, naming a gate fed by the wrong net. See the record ECO 1 of
  release 1.2, section 6.
- ``eco-2``: the same stage with every taken net proved, in the working
  folder; sign-off's ``slack``, ``frozen``, ``drc`` and ``lvs`` passed on
  it, and the project's equivalence check proved it.
- ``drc-extra-3``: ``make eco-drc-extra`` on the ECO's GDS of a build at
  commit ``0d65a70``, whose final DEF is that of ``signoff-7``.
- ``signoff-7``: ``make signoff`` from a clean checkout, both parts.
  Release 1.1 rebuilt byte for byte, 27 of 27 own steps, OPEN with 28
  passed; the ECO part OPEN with 29 passed (``frozen`` and ``goals``
  among them), 33 of its 34 own steps passed, and ``eco-gatesim`` failed
  at compile. See the records ECO 1 of release 1.2 and Release 1.2.
- ``gatesim-eco``: ``make eco-gatesim`` with the fix of the bench package
  order, on the build of ``signoff-7``: memory test, fault runs and scan
  shift through all eight chains pass.
- ``release-3``: ``signoff run signoff/kws_chip_eco1.toml --release`` on
  the build of ``signoff-7``. See the record Release 1.2.
- ``signoff-8``: ``make signoff`` from a clean checkout of the release
  1.2 commit, both parts; the same DEFs and figures as ``signoff-7``, and
  every own step of both parts passed. See the record Release 1.2.
- ``synth-2``: the synthesis of release 2.0's RTL at commit ``b91edcc``
  (commit ``318b41d`` gave 37,652 cells before the tie nets became
  vectors); the slack is the synthesis estimate.
- ``probe-20a``: the first layout with the spare set, timed and checked
  by the sign-off command's logic and timing checks. Its netlist reader
  stopped on a tie cell and a net of one name, 24 scan inputs behind
  spare flops were unconstrained, and the die was 9.793 mm2. See the
  record Release 2.0, section 4.
- ``probe-20b``: the same checks after the fixes: all pass, electrical
  open on the MISO pad.
- ``power-20``: idle power of four layouts in the working build: the
  groups' gates on the register tree, one root gate, the spare branch
  built apart behind it, and the delay cells moved behind the gates. See
  the record Release 2.0, section 3.
- ``probe-20c``: the sign-off command's layout, deck, power and gate-level
  checks on the working build of commit ``da76aea``, whose final DEF
  equals that of ``signoff-9``.
- ``proofs-2``: ``make proofs`` on release 2.0's RTL, 49 minutes.
- ``ci-20``, ``ci-21``: ``.ci/run`` on clean clones of commits ``4b0cde4``
  and ``146bf52`` with an empty HOME.
- ``signoff-9``: ``make signoff`` from a clean checkout of commit
  ``da76aea``, release 2.0. See the record Release 2.0.
- ``release-4``: ``signoff run --release`` on the build of ``signoff-9``.
- ``drc-extra-4``: ``make drc-extra`` on the GDS of ``signoff-9``.
- ``eco-steps-1``, ``eco-steps-2``: ``make eco-steps`` of release 2.1 in
  the working build on release 2.0's layout. WNS, TNS and hold are those
  of the flow constraints at the final stage (setup slow, hold slow). See
  the record Release 2.1, section 3.
- ``eco-trial-3``: the stage, final views, fill timing and the sign-off
  command's equivalence, frozen and goals checks on the working build
  with the root enable from two registers; its final DEF equals that of
  ``signoff-10``.
- ``signoff-10``: ``make signoff`` from a clean checkout of commit
  ``5050596`` (126 minutes at ``THREADS=8``): release 2.0 rebuilt to the
  final DEF of ``signoff-9``, then release 2.1. See the record Release
  2.1.
- ``release-5``: ``signoff run --release`` on the build of ``signoff-10``
  with the configuration of release 2.1.
- ``drc-extra-5``: ``make eco-drc-extra`` in the working build, whose
  final DEF of release 2.1 equals that of ``signoff-10`` (``99dec0b2``).
- ``ci-22``, ``ci-23``: ``.ci/run`` on clean clones of commits ``9ff38a0``
  and ``9c1391a`` with an empty HOME, the function group of release 2.1
  included.
- ``rect-1`` to ``rect-B2``: the rectangular die in working builds,
  the flow's own slack at the slow corner and the overflow of its global
  route. See the record Floorplan of the rectangular die.
- ``ci-24``, ``ci-25``: ``.ci/run`` on clean clones with an empty HOME,
  both dies. See the record Release 3.0, section 2.8.
- ``fill-3``: ``make fill-timing`` of the L-shaped die in the working
  build after the wake wires were kept free of fill; worst setup with
  the fill over every mode at both corners. The record Release 3.0,
  section 2.5.
- ``signoff-11``: ``make signoff`` of both dies from a clean clone, 69
  minutes at ``THREADS=6`` for each; slack as sign-off reads it, overflow
  that of the flow's global route. The rectangle's own steps passed 32
  of 33, ``power-previous`` failing on a fixed bound, which the
  judgement of ``fed7f9e`` passes on the same build. See the record
  Release 3.0.
- ``release-6``, ``release-7``: ``signoff run --release`` on each die's
  build of ``signoff-11``, 29 and 30 minutes one after the other; 30
  checks pass on each, ``record`` (20 of 20) and ``goals`` among them,
  and ``electrical`` fails, as the release bars must with a pending row.
- ``ci-26``: ``.ci/run`` on a clean clone with an empty HOME, both dies.
- ``drc-extra-6``, ``drc-extra-7``: ``make drc-extra`` on each die's GDS
  of ``signoff-11``, side by side, 116 and 118 minutes (the first half
  hour beside the release runs); 0 violations, the 762 markers where a
  bond pad meets its I/O cell lying inside the kit's cells, as before.
- ``a1`` to ``a4``, ``a9``: the L-shaped die laid out at 9.09 ns in the
  working build; WNS is the worst setup slack of ``flow/path_classes.py``
  in ``func`` at 9.09 ns (the wake outputs), hold the flow's own. See
  the record Release 3.1, sections 2 to 2.2.
- ``signoff-12``: ``make signoff`` of ``e78b1f4``; the L-shaped die was
  built again at 10 ns by ``views-100`` inside the run, so its sign-off
  runs timed the wrong layout and the run was stopped. The rectangle's
  steps and sign-off stand (record Release 3.1, section 2.2).
- ``signoff-13``: ``make signoff`` of ``f65a7d7`` from a clean clone, the
  three configurations with ``--record``; ``release-8`` to ``release-10``
  are ``signoff run --release`` on its builds, two at a time, and
  ``drc-extra-8`` the extra rules on the L-shaped GDS of the working
  build, whose DEF equals that of ``signoff-13`` (``8d341869``).
- ``ci-27`` to ``ci-31``: ``.ci/run`` on clean clones with an empty HOME.
- ``q32-L``, ``q32-L110``, ``q32-R``: the working layouts of release 3.2
  timed by the sign-off command (``--only slack,electrical``) before the
  release runs; TNS is the wake outputs' sum of misses.
- ``signoff-14``: ``make signoff`` of ``0e7a30f`` from a clean clone,
  both dies at ``THREADS=6`` with ``--record``; the L-shaped die's
  ``kws_chip`` run failed on ``parasitics`` (``net7416``), and the run was
  stopped in its ``kws_chip_110`` run. ``release-11`` is ``signoff run
  --release`` on its rectangle. ``drc-extra-9`` and ``drc-extra-10`` ran
  on the working build's GDS of each die, whose DEFs equal those of
  ``signoff-14`` (``2856c50d``, ``9ee89f73``). See the record Release
  3.2.
- ``reroute-1``: the flow of ``3cf9419`` on the working build, with
  sign-off's ``parasitics``, ``slack`` and ``electrical`` checks.
- ``signoff-15``: ``make signoff-kws_chip`` of ``3cf9419`` from a clean
  clone at ``THREADS=8`` with ``--record``, the L-shaped die alone with
  both configurations, 148 minutes. ``release-12`` and ``release-13``
  are ``signoff run --release`` on its builds; ``release-13`` was stopped
  unfinished. ``drc-extra-11`` ran on the working build's final L-shaped
  GDS, whose DEF equals that of ``signoff-15`` (``9377f404``).
