Release 1.0.1
=============

Release 1.0.1 is release 1.0's RTL with the table-clear mend of commit a7fd5c4
(design review, row B-3), built to GDS in a new run of the layout. In release
1.0, a clear request that arrived while a clear was requested or running was
taken only after that clear had ended, and ``cmd_ready`` rose for one cycle in
between. A command accepted in that cycle completed and was then erased by the
second clear. ``rtl/cat_clear.sv`` now holds such a request and counts it in
the sequencer's busy output, so ``cmd_ready`` stays 0 and ``STATUS[0]`` stays 1
until the last clear has ended. The bench cases of row B-3 fail on release
1.0's ``cat_clear.sv`` and pass on the mended one.

The first run missed the die-area goal and the ``clk`` skew target. The third
run, with both causes fixed, ended SIGNOFF PASS and passed the project's own
checks.

First run
---------

The stages ran from an empty build folder on 8 threads, at commit a7fd5c4 up
to the ECO stage and at commit c717ca2 for the second timing round and the
sign-off, whose flow inputs are the same::

    make eco THREADS=8
    make round THREADS=8
    make signoff-1.0.1 RECORD=--record THREADS=8

The stage times are listed below.

===============================  ========
Stage                            Time (s)
===============================  ========
Synthesis                        92
Floorplan                        55
Placement                        219
Clock tree                       197
Route                            4,353
Finish                           177
ECO parasitics                   87
ECO stage                        2,744
Round parasitics                 114
Second timing round              2,835
Sign-off                         about 2,800
===============================  ========

The tree stage inserted 1,493 hold cells and ended at +0.97 ps of setup and
+9.03 ps of hold on estimated parasitics. Global routing had no overflow, and
its repair met setup at +0.3 ps and hold at the 10 ps margin with 405 buffers.
Detailed routing went from 14,429 violations after its first pass to 0 after
the tenth, with 352,606 um of wire.

On sign-off's parasitics of the finished block, the ECO stage read setup at SS
-28.9 ps on 24 endpoints and met +5.3 ps at its setup margin of 5 ps. After its
route it read -2.3 ps on 2 endpoints (index_e5 of the lookup pipeline into
window entry 6), since the nets that it changed were timed on placement
estimates. A second round (``make round``, flow/round.mk, which runs
eco/timing.tcl) timed that layout on its own sign-off parasitics, each corner
in a session of its own, with the flop sizes kept. Its report gives the lines
below::

    1. Input at SS (flow mode, eco.odb, SS.spef, SPEF first)
      WC           -2.3       -3.1      2       19.3        0.0      0
    2. Input at FF (flow mode, eco.odb, FF.spef, SPEF first)
      BC          213.8        0.0      0        6.0        0.0      0
    Placement and routing
      Cells: 4 added, 0 removed, 4 resized (3 of them in the same layout), 1 moved
      Router: 0 violations, 0 nets over the antenna ratio
    7. Result at SS, extracted (flow mode, 6_1_fill.odb, 6_1_fill.spef, SPEF first)
      WC            0.6        0.0      0       18.9        0.0      0
    8. Result at FF, extracted
      BC          213.7        0.0      0        5.6        0.0      0

The round's check read +5.1 ps at SS on placement estimates for the 10 nets
that it changed, and +0.6 ps after their route. The worst path, index_e5[3]
into entry_data[27] of window entry 6, read +0.4 ps before the round, so the
round's repair on estimates did not reach it in the routed layout.

The sign-off run of that layout ended::

    FAIL  goals        7 of 8 items passed, 0 s
            fail die_area_um2/max: 34170 (at most 34146)
    SIGNOFF FAIL atikokan_cat (not signed off): 27 passed; failed: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them slack (36 of 36), equiv, lvs, drc, bench,
gatesim, coverage (100% of lines and branches), mutants (100%), power and ir.
Its bench ran the testbench of commit c717ca2, which does not yet hold the
cases of row B-3. The worst slacks were +0.6 ps of setup at func SS and +5.6 ps
of hold at func FF (release 1.0: +6.0 and +2.0 ps). The layout had 34,688
placed cells (5,719.1 um2), 352.6 mm of wire, 40.04 mW of workload power at TT
and a static drop of 1.41% on the worse rail.

The project's target check then failed the ``clk`` skew at SS, and the scan
shift and four-state reset checks of the target did not run after that
failure::

    clk skew at SS                  119.3 ps (6580 clock pins)      <= 100 ps     FAIL
    clk SRAM clock offset at SS     -89.9 to +29.1 ps (9 macros)    recorded      info
    clk skew at FF                  83.3 ps (6580 clock pins)       <= 100 ps     pass

The tree stage already read 125.6 ps at SS, with an SRAM clock pin 84.6 ps
ahead of the mean register arrival (release 1.0: 66.5 ps, SRAM pins 5.7 ps
ahead to 35.7 ps after).

Release 1.1's patch was started on that layout beside the sign-off run, on 6
threads (``make patch-timing THREADS=6``). It copied 6,410 gates, of which
3,406 took over a start gate, removed 1,697 start gates, created 3,102 cells
(98 flops) and was repaired before routing. Its route was stopped when the
layout was found to miss the die area.

Cause of the die-area miss
--------------------------

flow/floorplan.py sized the outline from the synthesized cell area at 53%
utilization and a 1.6:1 ratio. The mend adds a flop and its gates, and the die
came out three sites wider, 233.928 x 146.070 um against the specification's
233.766 x 146.070 um. The macro row and the bump feed points are placed from
the die, so they moved with it, away from flow/macro_placement.tsv and
signoff/power_sources.toml. From commit 8ceda03 the floorplan holds the
specification's outline, and its stage of the second run gave 233.766 x
146.070 um at 53.08% utilization with the committed feed points.

Cause of the skew miss
----------------------

The second run, with the held outline, read 137.3 ps of ``clk`` skew at SS at
its tree stage, so the outline was not the cause. flow/hooks/post_cts.tcl takes
the SRAM clock pins off the tree builder's nets and hangs each on the nearest
clock net that is buffered from the root and drives a ``CLK`` pin. A clock gate
has a ``CLK`` pin too, and the tree log gives the lines below::

    clk register latency, mean at the slow corner: 266.2 ps
    u_table.u_bank1_way2.u_macro     on clknet_1_1_0_clk                     68.3 um   176.5 ps
    u_table.u_bank1_way3.u_macro     on clknet_3_7_0_clk_regs                62.7 um   281.1 ps

The bank 1 way 2 macro hung on a level-1 net that drives a clock gate, 90 ps
ahead of the registers. From commit 582c594 a candidate net must drive a flop.
The second run was stopped in its global route, and the third started at the
tree stage, which then read the figures below (tests/targets/check_targets.py
at stage cts, estimated parasitics)::

    u_table.u_bank1_way2.u_macro     on clknet_3_7_0_clk_regs                72.4 um   284.8 ps
    clk skew at SS                  76.2 ps (6580 clock pins)       <= 100 ps     pass
    clk SRAM clock offset at SS     +7.3 to +49.8 ps (9 macros)     recorded      info
    clk skew at FF                  62.5 ps (6580 clock pins)       <= 100 ps     pass
    TARGETS PASS (23 s)

The tree stage ended at +3.12 ps of setup and +9.96 ps of hold with 1,382 hold
cells.

Third run
---------

The third run (``make round THREADS=8`` at commit 582c594) went on from the
tree stage. Global routing had no overflow, and its repair met setup at
+0.78 ps and hold at the 10 ps margin with 175 buffers. Detailed routing went
from 14,775 violations after its first pass to 0 after the eighth, with
355,846 um of wire, in 4,387 s, and the finish stage followed. The ECO stage,
the second round and the sign-off ran at commit 9e9eda0, whose stage inputs
hash the same (every stage before them was reported up to date)::

    make round THREADS=8
    make signoff-1.0.1 RECORD=--record THREADS=8

On sign-off's parasitics of the finished block, the ECO stage read setup at SS
-16.4 ps on 47 endpoints and hold at FF +0.6 ps. It added 8 cells (4 of them
hold buffers), resized 10 and routed to 0 violations in 2,152 s, and its own
extraction then read -2.9 ps on 3 endpoints, index_e5 of the lookup pipeline
into window entries 1 and 2 again. The second round read the same -2.9 ps on
the ECO layout's sign-off parasitics and ended as below::

    1. Input at SS (flow mode, eco.odb, SS.spef, SPEF first)
      WC           -2.9       -6.2      3        9.6        0.0      0
    2. Input at FF (flow mode, eco.odb, FF.spef, SPEF first)
      BC          208.2        0.0      0        3.4        0.0      0
    Placement and routing
      Cells: 5 added, 0 removed, 3 resized (2 of them in the same layout), 0 moved
    7. Result at SS, extracted (flow mode, 6_1_fill.odb, 6_1_fill.spef, SPEF first)
      WC            8.2        0.0      0       19.1        0.0      0
    8. Result at FF, extracted
      BC          207.8        0.0      0        5.4        0.0      0

The round took 2,140 s. Its sign-off run took about 2,900 s and ended::

    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS atikokan_cat: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its bench ran the testbench with the cases of row B-3 inside test=clear. The
target check, the macro power check, the scan shift simulation and the
four-state reset check then passed, as did the three tests marked
signoff_stage::

    clk skew at SS                  70.9 ps (6580 clock pins)       <= 100 ps     pass
    clk SRAM clock offset at SS     +6.8 to +38.5 ps (9 macros)     recorded      info
    clk skew at FF                  59.6 ps (6580 clock pins)       <= 100 ps     pass
    axi_clk to clk at crossings at SS  -3.9 ps (280 and 475 registers)  within +/- 47 ps  pass
    TARGETS PASS (30 s)
    MACRO POWER PASS
    SCAN SHIFT PASS (58 s)
    XCHECK PASS

The figures of the three runs are listed below.

==========================  ====================  ====================  ====================
Figure                      Release 1.0           First run             Third run
==========================  ====================  ====================  ====================
Verdict                     SIGNOFF PASS          SIGNOFF FAIL          SIGNOFF PASS
Die (um)                    233.766 x 146.070     233.928 x 146.070     233.766 x 146.070
Setup, func SS (ps)         +6.0                  +0.6                  +8.2
Hold, func FF (ps)          +2.0                  +5.6                  +5.4
clk skew, SS and FF (ps)    66.5, 54.2            119.3, 83.3           70.9, 59.6
SRAM offset at SS (ps)      -5.7 to +35.7         -89.9 to +29.1        +6.8 to +38.5
Placed cells                34,256                34,688                34,387
Cell area (um2)             5,677.0               5,719.1               5,695.9
Wire (um)                   352,189               352,606               355,831
Power at TT (mW)            40.0                  40.0                  40.0
Static drop, VSS            1.41%                 1.41%                 1.41%
==========================  ====================  ====================  ====================

.. image:: pictures/release-1.0.1.png

The picture (``make picture STAGE=round``) shows the signed-off layout. The
macro row, the tunnel macro and the logic band stand where they stood in
release 1.0.

The worst hold path at FF now ends at the tunnel macro's address
(``u_select.fields_e6[8]`` to ``u_tunnel.u_sram.u_macro/addr_in[6]``), so it
rests on the macro's typical-only view and is an estimate. The worst setup
path at SS runs from the window state into the bank port's write enable.

Hand-off and release run
------------------------

``make handoff THREADS=4`` at commit 8443eff built the 15 views of stage round
with SIGNOFF PASS of build/flow/round.odb in the manifest, a clean tree and the
stage stamp equal to the hash of the commit's inputs, and the view check passed
13 of 13.

``signoff run signoff/atikokan_cat.toml --release -j 8`` then ran on the same
build and tree::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS atikokan_cat: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run
-------

* The stages were built across two sessions on one build folder, so
  ``make signoff-1.0.1`` has not yet run from a fresh clone in one go. Each
  stage's hash covers the content of its inputs, and every stage was up to date
  at commit 9e9eda0.
