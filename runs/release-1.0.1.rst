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

This record is of the first run, which missed two targets, and of the start of
the third. Release 1.0.1 has no SIGNOFF PASS yet.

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
355,846 um of wire, in 4,387 s, and the finish stage followed. Its ECO stage,
second timing round and sign-off had not run when this record was written.

Open
----

* Release 1.0.1 has no SIGNOFF PASS. The second run, with the held outline,
  must be taken through sign-off, the target, scan shift and four-state reset
  checks, the hand-off and ``signoff run --release``.
* The setup margin at func SS of the first run was 0.6 ps, and the third run's
  is not yet known.
