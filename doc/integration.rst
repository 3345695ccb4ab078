==============================
Atikokan-CAT Integration Notes
==============================

1 Block
=======

``atikokan_cat`` is placed in the chip as one hard block with nine SRAM macros
inside it. The header parser connects to the lookup pins on the west edge, the
forwarding stage to the result pins on the east edge, and the command stream and
an AXI4-Lite master to the north edge. The ports, budgets and register map are
given in the interface specification, and the function, floorplan and clocking in
the specification.

The block never stalls lookups, but commands, indirect table reads and tunnel
accesses run only in cycles without a lookup. The header parser must therefore
leave idle cycles. The share that remains at the required lookup rate is derived
in the specification, section 1.

The figures in these notes were measured on the layout of run release-1.0.1
(run record "Release 1.0.1"), which ended SIGNOFF PASS with 28 checks passed.
That layout holds release 1.0's RTL with the table-clear mend (design review,
row B-3). It was built anew from synthesis with release 1.0's flow, outline,
pins and macro placement, and the ECO stage and a second timing round
(``make round``) followed on the finished block. Release 1.0 was signed off at
commit cf14f1f, and its views were handed over at commit d1171ad.

1.1 Outline
-----------

The block is a rectangle with its origin at the lower left corner of the die. Its
outline has been fixed since RTL freeze (the specification, section 10.1) and is
listed below.

==================================  ==========================================
Quantity                            Value
==================================  ==========================================
Die                                 233.766 x 146.070 um
Die area                            34,146 um2
Core                                229.662 x 141.750 um at (2.052, 2.160) um
Width to height                     1.600
Utilization at floorplan            53.08% (run release-1.0.1)
Utilization after routing           54.57% (run release-1.0.1)
Signal wiring                       M2 to M7
Supply only                         M8, M9
==================================  ==========================================

1.2 Pins
--------

The pins are placed from the pin order file ``flow/pins.cfg``, which is handed
over with the views of section 7. Each pin is a rectangle 0.24 um deep on the die
edge, on M4 on the west and east edges and on M5 on the north edge. The pins of a
span are spread evenly over it in file order, and bus bits follow in rising bit
order, from south to north on the side edges and from west to east on the north
edge. The spans measured on the layout of run release-1.0.1 are listed below,
as pin centres in die coordinates.

==========  ======================================  =====  =====  ======================
Edge        Ports                                   Pins   Layer  Pin centres (um)
==========  ======================================  =====  =====  ======================
west        ``scan_in[0:7]``, ``lkup_valid``,       105    M4     y 88.668 to 143.388
            ``lkup_desc[0:95]``
east        ``scan_out[0:7]``, ``res_valid``,       121    M4     y 2.796 to 99.276
            ``res_data[0:111]``
north west  ``cmd_valid``, ``cmd_data[0:143]``,     146    M5     x 2.652 to 112.284
            ``cmd_ready``
north       ``rst_n``, ``clk``, ``scan_en``,        5      M5     x 113.868 to 119.916
centre      ``axi_clk``, ``s_axi_aresetn``
north east  ``s_axi_*``                             112    M5     x 121.548 to 212.364
==========  ======================================  =====  =====  ======================

The west pins stand above the macro row, the east pins below the tunnel macro,
and the north-east span ends short of the tunnel macro. ``clk`` is at x 115.404 um
and ``axi_clk`` at x 118.380 um. The supply pins are given in section 6.

1.3 Macro placement
-------------------

The nine macros are placed by ``flow/floorplan.py``, which finds them by master
and instance name. ``flow/handoff/macro_placement.py`` writes their placement from
the database into the committed table ``flow/macro_placement.tsv``, and
``tests/check_floorplan.py`` fails in CI when the placed database differs from
that table. The placement is listed below. The location is the lower left corner
of the placed outline, as DEF gives it, and the halo is the keep-out that the
floorplan cuts the rows with.

================================  ===================  ==================  ======  =====================
Instance                          Macro                Location (um)       Orient  Halo W, S, E, N (um)
================================  ===================  ==================  ======  =====================
``u_table.u_bank0_way0.u_macro``  ``fakeram_256x128``  (2.052, 2.184)      R180    2, 2, 1, 2
``u_table.u_bank0_way1.u_macro``  ``fakeram_256x128``  (36.772, 2.184)     MX      1, 2, 2, 2
``u_table.u_bank0_way2.u_macro``  ``fakeram_256x128``  (55.492, 2.184)     R180    2, 2, 1, 2
``u_table.u_bank0_way3.u_macro``  ``fakeram_256x128``  (90.212, 2.184)     MX      1, 2, 2, 2
``u_table.u_bank1_way0.u_macro``  ``fakeram_256x128``  (108.932, 2.184)    R180    2, 2, 1, 2
``u_table.u_bank1_way1.u_macro``  ``fakeram_256x128``  (143.652, 2.184)    MX      1, 2, 2, 2
``u_table.u_bank1_way2.u_macro``  ``fakeram_256x128``  (162.372, 2.184)    R180    2, 2, 1, 2
``u_table.u_bank1_way3.u_macro``  ``fakeram_256x128``  (197.092, 2.184)    MX      1, 2, 2, 2
``u_tunnel.u_sram.u_macro``       ``fakeram_256x64``   (214.994, 101.904)  R0      1, 2, 2, 2
================================  ===================  ==================  ======  =====================

The pin edges of each pair face the 18 um channel between them, and the tunnel
macro faces west towards the select (the specification, sections 10.2 and 10.3).
The SRAM signal pins are on M4, and their M4 supply stripes are strapped on M5 by
the block's grid.

1.4 Release 1.1
---------------

Release 1.1 adds one register, the error log ``ERR_LOG`` at AXI4-Lite address
0x028 (read-only, bit 0 write-1-to-clear). It names the first stored word in
error since the last clear by kind, source, bank, row and way, with an overflow
flag (the interface specification, sections 5.2 and 9). No port is added or
changed, and every other register, the result and its 10-cycle latency behave as
in release 1.0.1.

The change is an ECO that keeps the pins, the pin order, the outline, the
placement and the clock tree of its start layout, so sections 1.1 to 1.3 hold
for both releases, and ``make handoff`` stops when the macro placement of the
database differs from ``flow/macro_placement.tsv``. From commit c717ca2 on, the
start is release 1.0.1's layout after its second timing round. On that start
the patch removed 1,726 start gates, and after three timing rounds the frozen
check counts 3,635 cells added, 122 resized and 34 moved. Its whole sign-off
run ended SIGNOFF PASS at commit d485df2 (setup +8.3 ps at func SS, hold
+10.1 ps at FF), and ``make handoff HANDOFF_STAGE=patch`` built its views at
commit 91d1bbc (run records "Release 1.1, the error-log ECO", section
"Sign-off of the third round's layout", and "Release 1.1").

The release 1.1 figures in these notes (scan chains, views) are those of that
layout. Its release run (``signoff run --release``) and a build from a fresh
clone have not been made, so the chip should be built around release 1.0.1
until they are. The other figures of these notes are release 1.0.1's and were
not measured again on release 1.1.

2 Clocks
========

``clk`` (1.0 GHz) and ``axi_clk`` (500 MHz) enter at the north centre. ``axi_clk``
must come from the chip's divider of ``clk``, edge-aligned and in phase, so that
each rising edge of ``axi_clk`` falls on a rising edge of ``clk`` at the block's
pins. The block is timed with both clocks rising at time 0 at their pins, and
this is the phase that the chip must deliver at the boundary. Either phase after
reset is allowed (``axi_clk`` rising on odd or on even ``clk`` edges), and the
testbench runs both. The paths between the two clocks are timed inside the block
with 1 ns of setup, and the sign-off configuration lists the pair as related
clocks.

The AXI4-Lite ports are timed against ``axi_clk``, so the chip's AXI master must
run on ``axi_clk`` itself and not on ``clk`` with an enable. The lookup, result
and command ports are timed against ``clk``.

2.1 Insertion delay
-------------------

The block balances its ``axi_clk`` tree to the insertion delay of its ``clk``
tree at the registers that cross. The insertion delays of run release-1.0.1 are
listed below. The mean register arrival is sign-off's own figure, from which the
port budgets of section 4 count. The earliest and latest clock pins, of
registers and macros together, come from ``tests/targets/check_targets.py``
without derates, which measures at SS and FF only. The port register spread is
the largest distance of a register on a port path from the mean, as sign-off
measures it.

===========  ======  =============  ================  =============
Clock        Corner  Mean register  Earliest, latest  Port register
                     arrival (ps)   clock pin (ps)    spread (ps)
===========  ======  =============  ================  =============
``clk``      SS      246.8          222.5, 293.4      28.3
``clk``      TT      184.5          not measured      26.5
``clk``      FF      149.9          129.9, 189.5      26.3
``axi_clk``  SS      236.4          230.9, 259.0      10.9
``axi_clk``  TT      177.2          not measured      8.3
``axi_clk``  FF      144.0          139.5, 160.3      7.0
===========  ======  =============  ================  =============

2.2 Offset between the clock pins
---------------------------------

At the crossing registers the mean ``axi_clk`` arrival lies 3.9 ps before that of
``clk`` at SS and 1.1 ps after it at FF (run release-1.0.1). The specification,
section 12.4, holds this difference within 47 ps at SS and 17 ps at FF, the hold
margin of a direct crossing path between two SDFHx1 flops. An offset that the chip
leaves between the two clock pins adds to the difference. To stay within those
limits, ``axi_clk`` may reach its pin at most 15.9 ps after ``clk`` and at most
18.1 ps before it at FF, and at most 50.9 ps after and 43.1 ps before at SS.

The crossing paths lie inside the block, so the Liberty models of section 7 do
not contain them. Their slack has not been reported apart from the other paths in
any run. A larger offset must therefore be checked by timing the block flat with
the hand-off netlist, SPEF and SDC.

3 Resets
========

``rst_n`` resets the core and ``s_axi_aresetn`` the AXI side. Both are synchronous
and active low. The chip's reset controller must assert and release ``rst_n`` on
``clk`` and ``s_axi_aresetn`` on ``axi_clk``, and hold each one low for at least
two ``axi_clk`` cycles. The clocks must run while a reset is asserted, because the
block has no asynchronous reset. Both pins are timed as inputs with the budgets
of section 4.

3.1 Reset of one domain
-----------------------

Each reset acts on its own domain. Either one clears the crossing-event toggles
and their copies on both sides, so neither creates a false event in the other
domain. What each reset alone does at the ports is summarized below. The full
rules are in the specification, section 8.3, and the interface specification,
section 8.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Core reset alone (``rst_n``)
     - AXI reset alone (``s_axi_aresetn``)
   * - Lookups and results
     - Lookups in flight are dropped and ``res_valid`` is low. Lookups from the
       release until the clear has ended are misses.
     - Unaffected
   * - Commands
     - A command that transfers at the first low edge is lost. ``cmd_ready``
       stays low until the clear after release has ended, at least 256 cycles.
     - Unaffected
   * - Client and tunnel tables
     - Cleared by the clear after release
     - Kept
   * - AXI4-Lite transfers
     - Go on. ``CMD_STATUS`` and the counters read 0.
     - None accepted, responses not yet given are dropped, and the registers
       return to their reset values
   * - Indirect access in flight
     - Ends with SLVERR
     - Completes in the core without a response. Writes wait until it has
       finished.
   * - Armed error injection
     - Disarmed
     - Disarmed

After a core reset alone, software must reload the tunnel descriptors over
AXI4-Lite, and the command source must insert the clients again once
``cmd_ready`` has risen.

3.2 Power-up
------------

Both resets must be applied at power-up, because every flop starts unknown and
each reset clears only its own domain. An AXI reset alone leaves the table, the
window and the update engine unknown, and only the clear that follows a core
reset writes the table. A core reset alone leaves the AXI registers and the AXI
response outputs unknown, and the core takes its active hash seeds for that clear
from ``SEED0`` and ``SEED1``, which only the AXI reset initializes.

The order at power-up follows from the seeds. ``s_axi_aresetn`` must be low for
at least two ``axi_clk`` cycles before ``rst_n`` is released, so that ``SEED0``
and ``SEED1`` hold their reset values (0x5A and 0xA5) when the core takes them.
Both may be asserted together, and ``s_axi_aresetn`` may then be released before,
with or after ``rst_n``. The testbench asserts both together for eight ``clk``
cycles at the start of every run and releases them at the same edge. The other
orders follow from the RTL and have not been simulated.

4 Port timing
=============

The port budgets of the interface specification, section 1, are the external
delays that the chip must meet at the block's pins. ``constraints/func.sdc`` and
``constraints/shift.sdc`` apply them, and sign-off holds them. Each budget counts
from the mean register clock arrival of its clock, because the SDC sets every port
delay against a reference register near that mean (``-reference_pin``). For the
chip the reference edge is the arrival of the edge at the block's clock pin plus
the block's mean register arrival of section 2.1.

An input budget is the time from the reference edge to valid data at the pin, and
its minimum of 0 means that the data must not change before the reference edge.
An output budget is the time from the pin to the chip's capturing register, its
setup included, with that register clocked at the reference edge. Its minimum of 0
means that an output can change at the reference edge, so the chip's path from the
pin must cover the hold requirement of its capturing register. Where the chip
clocks its interface registers away from the reference edge, the difference moves
time between the chip's share and the block's share and must be counted by the
chip.

The budgets of mode func are listed below in ps. In mode shift every port has
2,000 ps in each direction against the 100 MHz test clock. Every input is timed as
driven by a ``BUFx4_ASAP7_75t_L`` and every output into 10 fF, so a weaker driver
or a larger load must be timed by the chip with the Liberty models of section 7.

=====================================  ===========  ======  ======
Ports                                  Clock        Input   Output
=====================================  ===========  ======  ======
``lkup_valid``, ``lkup_desc``          ``clk``      400
``res_valid``, ``res_data``            ``clk``              450
``cmd_valid``, ``cmd_data``            ``clk``      550
``cmd_ready``                          ``clk``              550
``rst_n``                              ``clk``      400
``s_axi_*``, ``s_axi_aresetn``         ``axi_clk``  800     800
``scan_in[6:0]``, ``scan_out[6:0]``    ``clk``      400     450
``scan_in[7]``, ``scan_out[7]``        ``axi_clk``  400     450
=====================================  ===========  ======  ======

The worst port slacks that sign-off reported in run release-1.0.1 are listed
below. Sign-off reports output paths apart from the others but not input paths.
Its timing tables give the worst path of each endpoint, and each input hold row
is the worst endpoint whose worst path starts at an input. The worst hold path of
all endpoints starts inside the block at both corners, at +19.1 ps at SS and
+5.4 ps at FF, and the hold slack of the inputs lies between that figure and the
one listed. The setup slack of the inputs is known only to be at least the worst
of all endpoints, +8.2 ps at func SS on a path inside the block.

==================  ==========  ==========  =====================================================
Check               Mode        Slack (ps)  Path
==================  ==========  ==========  =====================================================
Output setup        func SS     +154.6      ``s_axi_aresetn`` to ``s_axi_awready``
Output hold         func FF     +50.3       ``u_axi_regs.s_axi_rdata[16]`` to ``s_axi_rdata[16]``
Input hold at SS    func SS     +21.5       ``scan_in[7]`` to ``u_axi_regs.ind_address[8]``
Input hold at FF    func FF     +6.4        ``cmd_data[71]`` to ``u_engine.command[71]``
==================  ==========  ==========  =====================================================

The arcs of the Liberty models count from the block's clock pins with the
insertion delay included, so a chip timed with them needs no clock latency of its
own for the block.

5 Scan
======

The block has full mux-D scan on SDFH flops in the eight chains of the
specification, section 8.5. Chains 0 to 6 hold ``clk`` flops and chain 7 holds
the ``axi_clk`` flops. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The
chip connects the ports as follows:

* ``scan_en`` at the north centre, held at 0 in functional operation and at 1 in
  shift,
* ``scan_in[7:0]`` on the west edge, above the macro row,
* ``scan_out[7:0]`` on the east edge, beside the output registers.

The chains of release 1.0.1 (run release-1.0.1) and of release 1.1 are listed
below. The release 1.1 column is that of the patch signed off at commit
d485df2 on release 1.0.1's layout, whose 98 new flops are stitched into the
chain of their clock after the nearest chain flop. The SDFH flops have only a QN output, so each flop
passes its bit on inverted, and a chain of odd length delivers its input
inverted at ``scan_out``.

=====  ===========  ============  ================  ===========  ================
Chain  Clock        Flops, 1.0.1  At ``scan_out``   Flops, 1.1   At ``scan_out``
=====  ===========  ============  ================  ===========  ================
0      ``clk``      939           inverted          978          as shifted in
1      ``clk``      939           inverted          955          inverted
2      ``clk``      939           inverted          948          as shifted in
3      ``clk``      939           inverted          939          inverted
4      ``clk``      939           inverted          940          as shifted in
5      ``clk``      939           inverted          952          as shifted in
6      ``clk``      937           inverted          956          as shifted in
7      ``axi_clk``  341           inverted          342          as shifted in
=====  ===========  ============  ================  ===========  ================

A full load takes 939 shift cycles in release 1.0.1 and 978 in release 1.1, within the specification's limit of 1,000 flops a chain. The chains
are stitched again after the clock tree, and the chain list of that stitch names
the flops of each chain in shift order. It is handed over as ``scan_chains.json``
with the views of section 7. The scan shift simulation passed through all eight
chains of the netlist of run release-1.0.1, in the order of that list.

In shift both clock ports must carry the same 100 MHz test clock in phase, and
every port has the shift budget of section 4. The clock gates pass the clock
while ``scan_en`` is 1. Capture cycles are timed as mode func.

Sign-off holds ``scan_en`` constant in both modes (0 in func, 1 in shift), so its
change between shift and capture is timed in neither. The flow's own repair times
it as a ``clk`` input with a 400 ps budget, which is not a sign-off figure. The
test program must therefore change ``scan_en`` only while the test clock is
stopped.

The SRAM macros are not on the chains, and the block has no memory self-test. The
table can be checked from AXI4-Lite with indirect reads and error injection.

6 Power and IR drop
===================

The block has one supply pair, VDD and VSS. Its supply pins are the straps of
the M8 and M9 mesh, which carry power only, and the LEF abstract of section 7
gives the straps of both layers as the pins of VDD and VSS. The straps of run
release-1.0.1 are listed below. Each is 1.6 um wide, at a pitch of 10.8 um on
each net.

=====  =====  ==========  ======  =====================  ========================
Net    Layer  Direction   Straps  Centres (um)           Extent (um)
=====  =====  ==========  ======  =====================  ========================
VDD    M8     horizontal  13      y 10.260 to 139.860    x 9.352 to 226.952
VSS    M8     horizontal  13      y 4.860 to 134.460     x 3.952 to 232.352
VDD    M9     vertical    21      x 10.152 to 226.152    y 2.151 to 143.919
VSS    M9     vertical    22      x 4.752 to 231.552     y 2.151 to 143.919
=====  =====  ==========  ======  =====================  ========================

6.1 Feed points
---------------

The sign-off IR run feeds each rail at the chip's bumps, modelled as 16 um square
pads on a 50 um pitch for each rail on M9 (the specification, section 11).
``flow/floorplan.py`` derives the feed points from the die size, one every 4 um
along each M9 strap of the rail under a pad. They are committed in
``signoff/power_sources.toml``, and CI compares that file with the one that the
floorplan stage writes. The bumps are listed below in die coordinates.

=====  ========================  ====================  =====  ===========
Rail   Bump centres x (um)       Bump centres y (um)   Bumps  Feed points
=====  ========================  ====================  =====  ===========
VDD    25, 75, 125, 175, 225     25, 75, 125           15     96
VSS    50, 100, 150, 200         50, 100               8      40
=====  ========================  ====================  =====  ===========

The block's drop figures hold for feeds at these points only.

6.2 Drop and the chip's share
-----------------------------

The static drop of run release-1.0.1 is listed below against the specification's
limit of 3% on each rail. The run is at TT (0.7 V) with the activity of the
workload run, which draws 40.0 mW, of which 25.5 mW is the macros' own Liberty
power, 4.7 mW the clock network and 1.2 mW leakage.

=====  ================  =============  ================================================
Rail   Drop              Limit          Worst instance
=====  ================  =============  ================================================
VDD    1.02% (7.15 mV)   3% (21 mV)     ``clkbuf_leaf_56_clk_regs`` at (142.0, 50.5) um
VSS    1.41% (9.87 mV)   3% (21 mV)     ``macro_clock_buffer_0`` at (20.4, 2.7) um
=====  ================  =============  ================================================

The drop is counted from the feed points to the cells and macros. The drop of
the chip's package, bumps and grid up to the feed points adds to it, so the chip's
IR budget at this block must keep the block's 3% on each rail as a separate share
and give the chip's own drop the rest. The chip's drop at these feed points has
not been measured.

The IR run takes the macro power from the kit's Liberty alone. Each table macro
draws 2.82 to 2.83 mW and the tunnel macro 2.86 mW in it (run release-1.0.1),
above the 2.5 mW and 1.5 mW of the specification, section 11, as
``tests/targets/check_macro_power.py`` confirms.

7 Hand-off views
================

``make handoff`` (``flow/handoff.mk``) builds the views into build/handoff/ from
the saved databases and runs no flow stage. By default it takes release 1.0.1's
layout after its second timing round (``HANDOFF_STAGE=round``) with the
parasitics of its sign-off run. ``HANDOFF_STAGE=patch`` takes release 1.1's
patched layout, ``HANDOFF_STAGE=eco`` release 1.0.1's layout before the second
round and ``HANDOFF_STAGE=final`` its finished block before the ECO stage, each
with the parasitics that sign-off extracted of it. It stops unless the sign-off
report of the stage is SIGNOFF PASS of the database that it hands over, except
for a stage given on the command line, whose verdict is then only written to
the manifest. It also stops when an input is missing, when its modes differ
from those of the sign-off configuration, and when the macro placement of the
database differs from ``flow/macro_placement.tsv``. Release 1.0's views are
built by ``make handoff`` in a clone of commit d1171ad. The views are listed
below with their sizes in bytes in run release-1.0.1. Release 1.1 has the same
views, with its sizes in the run record "Release 1.1".

.. list-table::
   :header-rows: 1
   :widths: 13 22 31 22 12

   * - View
     - File
     - Content
     - Built by
     - Bytes
   * - GDS
     - ``atikokan_cat.gds``
     - layout of the block, with ``fakeram_256x128`` and ``fakeram_256x64`` as
       empty cells
     - copy of ``build/flow/round.gds``
     - 60,469,160
   * - LEF
     - ``atikokan_cat.lef``
     - abstract with the signal pins, obstructions on M1 to M7, and VDD and VSS
       pins on M8 and M9
     - ``flow/handoff/abstract.py``
     - 770,562
   * - Liberty
     - ``atikokan_cat_SS.lib``, ``atikokan_cat_FF.lib``
     - timing model of mode func at each corner, with VDD and VSS as supply pins
     - ``flow/handoff/timing_model.tcl``, ``flow/handoff/liberty_supplies.py``
     - 364,444 (SS), 363,364 (FF)
   * - Netlist
     - ``atikokan_cat.v``
     - final Verilog netlist with the scan chains
     - copy of ``build/flow/round.v``
     - 4,503,118
   * - Supply netlist
     - ``atikokan_cat.pg.v``
     - the same netlist with VDD and VSS for LVS, without taps, decaps and fillers
     - ``flow/handoff/netlist.tcl``
     - 5,535,040
   * - SPEF
     - ``atikokan_cat_SS.spef``, ``atikokan_cat_TT.spef``,
       ``atikokan_cat_FF.spef``
     - sign-off's own extraction of the layout
     - copy of build/signoff/atikokan_cat/parasitics/
     - 68,315,938 each
   * - SDC
     - ``atikokan_cat_func.sdc``, ``atikokan_cat_shift.sdc``
     - constraints of each mode as sign-off reads them
     - ``flow/handoff/constraints.tcl``
     - 212,210 (func), 221,451 (shift)
   * - Pin order
     - ``pins.cfg``
     - the team's pin order file, one line per port or bus with edge and span
     - copy of ``flow/pins.cfg``
     - 2,871
   * - Kit set-up script
     - ``setup_kit.py``
     - builds the platform view without the withdrawn ``fakeram7_256x256``
     - copy of ``kit/setup_kit.py``
     - 6,322
   * - Macro placement
     - ``macro_placement.tsv``
     - location, orientation and halo of the nine macros
     - ``flow/handoff/macro_placement.py``
     - 1,084
   * - Scan chains
     - ``scan_chains.json``
     - clock, scan ports, length and flops in shift order of the eight chains of
       section 5
     - copy of ``build/flow/scan_chains_cts.json``, the stitch after the clock
       tree
     - 331,553
   * - Manifest
     - ``MANIFEST.tsv``
     - commit, tree state and stage, and the size, sha256 and build command of
       each view
     - ``flow/handoff/manifest.py``
     - 11,674

After the views are built, ``tests/check_views.py`` holds them to each other. It
compares the ports of the LEF, both Liberty models, the pin order and the supply
netlist with those of the netlist, checks that each LEF pin lies on the edge that
the pin order gives it and that LEF, Liberty and supply netlist carry the same
supply pins, compares the instances of the two netlists, and looks up every object
that each SDC names in the netlist. A missing or unreadable view fails the check.
The manifest records a tree with changed files as dirty, and it warns when the
stage's stamp differs from the hash of the commit's own inputs.

In run release-1.0.1 the views were built from stage round, the layout after the
second timing round, at commit 8443eff, and ``tests/check_views.py`` passed all
13 of its checks. The manifest records the tree as clean and the stage's stamp as
equal to the hash of the commit's inputs, and it carries the verdict SIGNOFF PASS
of ``build/flow/round.odb``.

7.1 Layout and abstract
-----------------------

The kit has no layout for ``fakeram_256x128`` and ``fakeram_256x64``, so the GDS
holds both as empty cells, and the chip must merge the SRAM layouts into those
cells. Sign-off took the SRAMs as black boxes with their LEF pins. Its DRC ran
on 72 of the die's 360 windows and its LVS traced the metal and vias to the
cells' pins (run release-1.0.1), so the other windows, the SRAM interiors and
the devices have not been checked.

The LEF keeps the obstructions that ``write_abstract_lef`` draws from the block's
own shapes on M1 to M7 and on the threshold-voltage layers. They do not cover each
layer whole, but the block was timed, extracted and checked with no chip wiring
over it, so the chip must keep its own signal wiring off the block on M1 to M7.
The M8 and M9 straps are the VDD and VSS pins and are left out of the
obstructions.

7.2 Timing views
----------------

The Liberty models are of mode func at SS (0.63 V, 100 C) and FF (0.77 V, 0 C).
Each is written in a session of its own, because with both corners loaded the fast
model would take the slow corner's clock-to-output delays. The model is written
from the mode's SDC without ``set_driving_cell``, because ``write_timing_model``
would otherwise count the clock port's driver into every arc. The chip's own
drivers are therefore timed by the chip. The session stops when a loaded driver
has no parasitics, which shows a SPEF of another database. The model does not
carry the SDC's derates (5% on cells and nets, 10% on the macros), so the chip
applies its own. Its area is the cell area that the timer sums and not the
outline, which the chip must take from the LEF. Shift mode has no model.

The SPEF files are sign-off's own extraction. ASAP7 has one rule set, so the SS,
TT and FF files are identical. The SDC of each mode is written by ``write_sdc``
after the mode's committed SDC has been read the way sign-off reads it, from the
project root with clocks propagated and the SS and FF parasitics loaded. Its port
delays name the reference register of each clock by its clock pin, chosen near the
mean arrival at both corners. With the netlist and the SPEF it times the block
flat, the crossing paths of section 2.2 included.

The netlist is the flow's own final netlist of the stage, with the scan chains
stitched. The supply netlist is written from the same database with VDD and VSS
ports, and leaves out the cells without signal pins as the final netlist does.

7.3 Kit set-up script
---------------------

The kit set-up script builds the flow's platform view as links to the installed
ASAP7 platform and leaves out every view of ``fakeram7_256x256``
(``setup_kit.py --source PLATFORM --kit VIEW``). The chip must build its platform
view with it, so that no view of the withdrawn shape can be reached from the
chip's build either.

8 Estimates and unmeasured figures
==================================

The SRAM macros have one Liberty view, typical at 0.7 V and 25 C, which sign-off
reads at SS and FF alike and derates by 10% (the specification, section 2.3). The
figures listed below rest on that view and are estimates.

===============================  ======================================
Figure                           Value
===============================  ======================================
Macro clock to read data         218 ps, 240 ps derated
Macro setup and hold             50 ps each
Macro power in the IR run        2.82 to 2.86 mW (run release-1.0.1)
Power of the workload at TT      40.0 mW (run release-1.0.1)
Static drop, VDD and VSS         1.02%, 1.41% (run release-1.0.1)
===============================  ======================================

The slack of every path into or out of a macro rests on the same view.

The figures listed below have not been measured in any run:

* the slack of the crossing paths between ``clk`` and ``axi_clk`` apart from the
  other paths, and with it any offset between the clock pins beyond section 2.2,
* the setup and hold slack of input paths apart from the other endpoints,
  of which section 4 gives bounds,
* the timing of the change of ``scan_en`` between shift and capture,
* the clock pin spread at TT,
* the drop of the chip's package and grid at the block's feed points,
* DRC in the 288 windows that sign-off did not draw, and DRC and LVS inside the
  SRAM macros.
