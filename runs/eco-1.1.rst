Release 1.1, the error-log ECO
==============================

Release 1.1 adds the error log ``ERR_LOG`` (the interface specification,
section 5.2) to release 1.0's signed-off layout as a functional ECO. Every
placed cell of release 1.0 stays where it is, except the gates that the patch
replaces. The RTL change is eco/rtl.patch and the bench and model change
eco/bench.patch, both applied by ``make patch-sources`` to a copy in
build/patch/src, so release 1.0 still builds from the same checkout.

The release run is ``make patch-signoff RECORD=--record THREADS=8`` at commit
144d495, from an empty build folder in a new checkout (run release-1.1 below).
It rebuilt release 1.0's layout as the start, synthesized and patched the
changed RTL, routed the patch, ran the timing round and the whole sign-off of
signoff/atikokan_cat_eco.toml. From the next commit on, ``make signoff`` runs
the same target. The bench steps that commit ae01270 added (section "Mutants")
were copied into build/patch/src before the sign-off run started, so that run
judged the bench of ae01270. That sign-off run had not ended when its figures
were first recorded. The timing round was then run again on the same routed
patch with a setup margin of 8 ps (commit b60f25c, section "Timing round"), and
``make signoff RECORD=--record THREADS=8`` on that build ran the whole sign-off
of the new round's layout, from 12:40 to 14:20, and the project's own checks
(section "Sign-off"). Every stage before the round was up to date and was not
rerun. A first run on the first RTL of the log is described at the end,
because it decided the per-corner round and found an RTL bug.

The sections "Patch" to "Sign-off" describe that patch, which copies only the
cones of new and changed registers, and whose sign-off ended SIGNOFF OPEN on
equiv. From commit c63c762 on, the patch also takes the resynthesized
structure of the parity cones that equiv left undecided, and from commit
f224713 on it is repaired at the slow corner before routing (section "The
parity cones in the new structure"). That patch did not route; from commit
7868693 on the copied cones are placed by global placement, and from commit
9cc4a7a on two timing rounds follow the route (sections "Global placement of
the copied cones" to "Sign-off of the placed patch"); ``make signoff`` builds
that patch. It routes clean and passes equiv and frozen, and misses setup at
func SS by 14.9 ps; its whole sign-off run has not been made.

Start
-----

The start is release 1.0's layout as this checkout's unchanged flow builds it
(``make eco``). Its database is byte for byte the one of the release 1.0 build
(sha256 7145483cb88ab306...), as it was in an earlier rebuild from a fresh clone
of commit cf14f1f. That earlier rebuild ran the whole sign-off of release 1.0
(``make signoff THREADS=8``, 134 min 50 s), and every figure of the record
matched at its rounding::

    figure                     record 1.0     rebuilt start
    cell_area_um2              5677.01        5677.0146
    core_area_um2              32554.6        32554.5885
    die_area_um2               34146.2        34146.19962
    wire_length_um             352189         352189.191
    setup_slack_ns             0.00603        0.00603
    hold_slack_ns              0.001961       0.001961
    power_mw                   40.045         40.044971912851416
    synth_cells                31251          31251
    timed_endpoints            30426          30426
    bench_lookup_rate_mlps     900            900.0

The GDS checksum does not match. The GDS of the release run (72a1c6c9...),
of the fresh-clone rebuild (63ebce6a...) and of release 1.0 (fe205663...) all
hold the listed 60,280,922 bytes, and eco/gds_compare.py found the fresh-clone
GDS equal to release 1.0's record by record except for the dates in its 145
BGNLIB and BGNSTR records.

Patch
-----

``make patch-synth`` synthesizes the changed RTL with release 1.0's script and
settings (31,482 cells against 31,260). eco/patch_cells.py compares the two
netlists. Synthesis mapped unchanged logic differently across the block, so
4,831 register and macro inputs have a cone of another structure. Eight rounds
of random simulation on shared boundary values (65,536 patterns each) found 18
of them with other values, the read data, read response and write response
registers of the AXI side, and 16 of those read a new register. The other 4,813
keep release 1.0's gates. The patch report gives::

    added boundary cells 98
    restructured cones   4831, 18 differ in simulation (8 x 65536 patterns), 16 read a new register, 4813 kept
    changed inputs       18 on 18 existing cells
    gates reused         34 by structure, 31 by simulated value
    cells created        524 (98 flops, 426 gates)
    start cells removed  195
    nets to route        1157

The 195 removed gates are those of the replaced read multiplexer cones. The
resynthesized multiplexer shares few gates with release 1.0's, so they are
named one by one in the frozen table (signoff/atikokan_cat_eco.frozen.toml,
generated by ``make patch-frozen-table`` and unchanged by this run).

The 98 new flops are SDFH scan flops on the clock leaf of the nearest start flop
of their clock, each stitched into its clock's chain after the nearest chain
flop (0.3 to 10.7 um away). The chain lengths are listed below.

=========  =====  =====  =====  =====  =====  =====  =====  =====
Chain      0      1      2      3      4      5      6      7
=========  =====  =====  =====  =====  =====  =====  =====  =====
Release    939    939    939    939    939    939    936    341
1.0
Release    971    962    948    939    942    949    956    342
1.1
=========  =====  =====  =====  =====  =====  =====  =====  =====

The longest chain holds 971 flops, within the limit of 1,000 a chain.

Routing
-------

The new cells were placed in free sites by detailed placement with every start
cell locked. eco/route.tcl cleared the wires of the changed nets and of 47 nets
split on their own pins, gave guides to the 1,009 nets without wires, and routed
them to 0 violations and 0 antenna nets in 54 minutes (3,266 s). The router
also rerouted some untouched neighbours, among them ``net5582`` on the worst
setup path (section "Sign-off").

Timing round
------------

The round (eco/timing.tcl) reads sign-off's SPEFs of the routed patch and times
each corner in an OpenROAD session of its own, the SPEF read ahead of the SDC as
sign-off does (first run, below). It ran twice on the same routed patch. The
sessions of the first round, with margins of 5 ps for setup and 10 ps for hold,
are listed below (ps, flow mode with ``scan_en`` free).

==  ===================================  ======  ==========  ==========
#   Session                              Corner  Setup WNS   Hold WNS
==  ===================================  ======  ==========  ==========
1   input                                SS      -0.2        -19.8
2   input                                FF      +216.1      -19.7
3   slew and setup repair                SS      +5.8        -19.8
4   hold repair                          FF      +216.1      +10.0
5   setup check                          SS      +5.8        +10.4
6   hold check                           FF      +216.1      +8.5
7   result, fresh extraction             SS      +5.7        +10.3
8   result, fresh extraction             FF      +217.0      +8.7
==  ===================================  ======  ==========  ==========

The hold misses at the input were the new scan hops into and out of the error
log's row registers (``u_error_log.row1_e5[2]`` to ``g_way[4].u_way.data[4]``
/SI, -19.8 ps). The one setup miss was ``u_pipe.index_e5[1]`` to a window
entry's clock gate enable (-0.2 ps). The round added 177 cells, resized 3,
moved none and removed none, rerouted 316 nets with changed pins and 49 split
nets to 0 violations and 0 antenna nets, and took 52 minutes (3,111 s). No start
cell was moved.

Its result read setup +5.7 ps at func SS in sign-off's timing, 0.3 ps below
release 1.0's +6.0 ps, on the path of release 1.0, ``u_pipe.index_e5[1]`` into
``u_engine.u_window.g_entry[9].entry_data[111]``. Its cells are unchanged, but
the patch's detailed routing rerouted the path's fanout net ``net5582`` (the
output of ``place5583``, 27 pins, wire 118.82 um in the start and 118.54 um
after) while it routed the changed nets around it, and a margin of 5 ps left
the path alone. The round was therefore run again with a setup margin of 8 ps
(``PATCH_SETUP_MARGIN`` in eco/eco.mk, 3,201 s at 8 threads); the hold margin
stayed at 10 ps.

==  ===================================  ======  ==========  ==========
#   Session, setup margin 8 ps           Corner  Setup WNS   Hold WNS
==  ===================================  ======  ==========  ==========
1   input                                SS      -0.2        -19.8
2   input                                FF      +216.1      -19.7
3   slew and setup repair                SS      +9.5        -19.8
4   hold repair                          FF      +215.9      +10.0
5   setup check                          SS      +9.5        +10.4
6   hold check                           FF      +215.9      +8.5
7   result, fresh extraction             SS      +9.3        +10.3
8   result, fresh extraction             FF      +216.6      +8.7
==  ===================================  ======  ==========  ==========

This round added 179 cells, resized 4 and moved 1, removed none, rerouted 325
nets with changed pins and 49 split nets to 0 violations and 0 antenna nets.
The moved cell is the start flop ``u_pipe.index_e5[1]``, which setup repair
upsized from SDFHx3 (SLVT) to SDFHx4 (LVT) and legalization shifted by one site
(0.054 um). It is listed in eco/moved.txt, and so in the frozen table. The
layout of this round is release 1.1's.

Sign-off
--------

``make signoff RECORD=--record THREADS=8`` at commit b60f25c ran the sign-off
of signoff/atikokan_cat_eco.toml (signoff 1.6d) on the round's layout from 12:40
to 14:20, and the target, scan shift and equivalence-point checks after it.
Its verdict::

    SIGNOFF OPEN atikokan_cat_eco (not signed off): 28 passed; open: equiv;
    not applicable: antenna, rebuilt, levels, faults, record

Among the 28 passed checks are frozen (6 of 6), slack (36 of 36), bench (16 of
16, the bench of ae01270), gatesim (24 of 24), coverage (3 of 3), mutants (2 of
2), rtl (7 of 7), drc (3 of 3, 72 of 360 windows), lvs, routing, power, ir,
macros, crossings and goals. The frozen check read::

    PASS  frozen       6 of 6 items passed, 120 s
            note: placement: frozen.except allows 196 changes
            note: clock_tree: frozen.except allows 98 changes

It compared the patched layout with the start database
(build/patch/start/eco.odb): pins, pin order, outline, placement and clock tree
of the start are kept except the 195 removed gates, the one flop that the round
moved, and the 98 new flops on the clock trees, which the generated table
lists. The run wrote its figures to runs/signoff.csv under atikokan_cat_eco
(setup 0.009312 ns, hold 0.008683 ns, 5,749.52 um2 of cells, 360,773 um of wire,
40.38 mW, 31,473 synthesized cells).

equiv is the one open check::

    OPEN  equiv        4 of 6 items passed, 4594 s
        error registers: 1149 of 7009 registers' next states are undecided
        error macros: 48 of 1187 macro inputs are undecided

It disproved nothing, and is open, not failed, through the pending row 'tool:'
of the configuration. ``make patch-points`` passed on its 1,197 points::

    points: 1197 undecided by equiv
    layout cones equal to release 1.0's: 1197
    RTL equivalence: 2206 equiv cells selected, 0 unproven, 1197 points proven
    check_points: PASS

The points are the same 1,197 in three sign-off runs on the fixed RTL (the
release run's, a run of the same layout that stopped at 2 h 05 min when the
pipe that read its output closed, and this one), all of signoff 1.6d; the first
patch, on the first RTL, left 734. They are the corrected data, error flags and
address registers of the ways and the window entries' row fields, and the check
bits written into the way macros: CRC and SEC-DED parity trees that release
1.0's layout keeps while the resynthesized netlist, which is files.synth, maps
them in another structure. Taking the resynthesized structure into the layout
would make the two sides equal, but ``make patch-undecided-cones`` counts what
that patch would replace::

    points                                    count  old gates  new gates
    g_way.u_way.data                            960       4399       4404
    u_engine.u_window.g_entry.entry_row0         87        261        262
    u_engine.u_window.g_entry.entry_row1         76        257        258
    wd_in                                        48        296        290
    g_way.u_way.uncorrectable                     8       2111       2109
    u_bank_port.address0                          7       2348       2274
    g_way.u_way.corrected                         6        766        765
    u_bank_port.address1                          5       2193       2119
    all                                        1197       7564       7496

7,564 gates of release 1.0's 31,260, the ways' whole ECC read path, would be
removed and 7,496 placed beside their loads with the start locked. That is a
rebuild of the lookup's critical logic rather than an ECO, so it was not run;
the pending row stays.

The worst slack of each mode and corner, from the sign-off run's timing reports,
is listed below (ps), for the first round's layout (release run) and for the
layout of the 8 ps round (release 1.1).

======  ======  ==================  ==================  ========
Mode    Corner  Setup, 5 ps round   Setup, release 1.1  Hold, both
======  ======  ==================  ==================  ========
func    SS      +5.7                +9.3                +10.3
func    TT      +154.9              +154.9              +12.4
func    FF      +217.0              +216.6              +8.7
shift   SS      +5,754.7            +5,754.7            +10.3
shift   TT      +5,821.6            +5,821.6            +12.4
shift   FF      +5,859.3            +5,859.3            +8.7
======  ======  ==================  ==================  ========

Against release 1.0's smallest margins, setup at func SS rose from +6.0 to
+9.3 ps (now on ``u_engine.u_window.state[30]`` into
``u_bank_port.data_e1[68]``; the index_e5 path reads +11.5 ps in the round's
result session), and hold at FF from +2.0 to +8.7 ps, because the round's FF
session repaired the lookup descriptor inputs with the delays that sign-off
reads (``lkup_desc[93]`` read +9.5 ps after the first round).

The parity cones in the new structure
-------------------------------------

equiv leaves the 1,197 points undecided because the layout keeps release 1.0's
parity trees while files.synth, the resynthesized netlist, groups the same
XORs otherwise: its cones share few internal functions with the layout's, and
ABC's SAT sweep finds no cut points to prove them by. The third attempt
therefore takes the resynthesized structure into the layout for those cones,
and keeps every start cell in its place.

* eco/restructured.txt names the cones: the register groups and macro inputs
  of the 1,197 points, with every index of a register widened to all its bits
  and copies (7 register groups and 48 check-bit inputs of the way macros, 1,232
  inputs in all). It is generated by eco/reports/restructured_groups.py from
  the points.txt of the 12:40 sign-off run (``make patch-restructured-groups``),
  and the script failed, as it should, on a points file with an unparsed line.
* eco/patch_cells.py copies those cones from the new netlist by structure
  only: a start gate stands in for a new gate only where its cone has the same
  structure, never where it merely simulates alike. The patch failed, as it
  should, on a list with a line that matches no register.
* A copied gate takes over, in place, the nearest start gate of the same
  function that the copy leaves without a load (any size or flavour, which it
  keeps). The gates so taken over then swap their connections pairwise within
  their function, towards the middle of their nets and with their neighbours,
  wherever that shortens the half-perimeter wire of their nets, and the gates
  that found none to take over move to the middle of their nets before they are
  legalized. A swap exchanges every pin of two gates of one function, so it
  changes no logic.

The patch report of this run (commit f224713) gives::

    restructured inputs  1232 of 1232 named in restructured.txt (55 lines), copied by structure
    gates reused         642 by structure, 31 by simulated value
    cells created        1421 (98 flops, 1323 gates; 6346 gates copied)
    gates reconnected    5023 dead start gates took copied gates' connections in place
    pairwise swaps       16917 in 50 sweeps: half-perimeter wire of the nets of the
                         taken-over gates 149521 um before, 93504 um after
    start cells removed  223
    nets to route        14657

Of the 6,346 copied gates, 5,023 took over a start gate in place and 1,323 are
new. The start gates removed rose from 195 to 223. The half-perimeter wire of
the whole block, summed over its signal nets from their pin positions, reads
289.5 mm in the start, 297.0 mm for the patch of section "Patch", 357.2 mm for
this patch with neighbour swaps only (commit c63c762) and 337.8 mm with the
swaps towards the middle of the nets (commit f224713).

equiv passed on the unrouted patch in both forms (``signoff run
signoff/atikokan_cat_eco.toml -D layout=... --only equiv``): in 23 s on the
patch of commit c63c762, and in 66 s, together with frozen (6 of 6, 332
placement changes allowed) and structure (7 of 7), on the repaired patch
below::

    PASS  equiv        6 of 6 items passed, 66 s
    PASS  frozen       6 of 6 items passed, 83 s
    frozen figures: cells_added 1714, cells_removed 223, cells_resized 246,
                    cells_moved 109, nets_rerouted 8379

On the repaired placement, rtl (7 of 7, 276 s; 1,141 of 22,353 points rest on
random cycles, all in the copied parity cones and the check-bit inputs) and
crossings (2 of 2) passed as well.

Repair before routing
~~~~~~~~~~~~~~~~~~~~~

The copied cones come without the buffers and sizes that release 1.0's flow
gave the cones they replace. A report session of the round at SS on the
patch of commit f224713, with the SPEF of the earlier routed patch for the nets
it shares and placement estimates for the 9,258 others, read setup -536.5 ps
(TNS -137,641 ps, 2,017 endpoints). The worst paths went from
``u_engine.u_window.state[13]`` into the bank port's address registers (18
levels of the new address cone) and from a way's read register into its
corrected data (-389.7 ps, through an AND3x1 of the syndrome decode driving 32
loads at 692 ps of slew). A setup session on the same placement, as the round
runs it, repaired that to +8.1 ps. The flow therefore gained a stage between
the patch and its routing, ``make patch-repair`` (eco/repair.tcl): the round's
setup session at SS (slew repair with 10 ps of margin, then setup repair with
8 ps) on the patched placement, with the start layout's own sign-off SPEF
(``make patch-start-parasitics``) for the untouched nets, then legalization of
the new and resized cells with every other cell locked, and the wires of every
net whose pins changed cleared. Its report::

    Slew and setup repair at SS, before routing (flow mode, patched.odb, SS.spef,
    SPEF first, 9352 changed nets from placement)
      WC   setup WNS 8.2   setup TNS 0.0   ends 0
    Cells: 293 added, 340 resized, 47 patch cells moved, 109 start cells moved
    Run time: 258 s

The 109 start cells moved are cells that setup repair upsized and that no
longer fitted their sites; legalization shifted them by up to 13.2 um. The
frozen table names them from the repair report
(``make patch-frozen-table``), and eco/moved.txt, the round's list, is empty
until the round of this patch has run.

.. image:: pictures/patch-repaired-marked-small.png

The picture shows the repaired patch before routing (eco/added_cells.py and
flow/picture.py on build/patch/repaired.odb), with the 1,714 cells added by the
patch and the repair and the 6,320 start cells whose connections changed (the
gates taken over, their loads, and loads of split nets) drawn in yellow; the
way macros, whose check-bit inputs the patch rewired, are left unmarked. The
copied cones lie where release 1.0's parity trees lay, in the channels between
the way macros and in the north band.

Routing of the repaired patch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing of the repaired patch (eco/route.tcl) found 9,911 nets without
wires (41 split on their own pins) and routed them with no overflow, 160.4 mm
of guides. Its detailed route (eco/route.tcl, 8 threads, started at 19:26)
left 22,862 violations after its first pass, 7,063, 5,743 and 4,262 after
iterations 1 to 3, 3,826 after the fourth and 3,724 after the fifth (about 25
to 30 minutes each, with some 3.6 of its 8 threads busy on average; 412 mm of
wire in the block after iteration 3, against 361 mm in the patch of section
"Patch"). It was stopped there, 2 h 30 min after it started, since it gained
3 % an iteration. Most of the violations are end-of-line keep-out and shorts
on M2 and M4, at pins. Release 1.0's own full route of the block went from
14,431 violations to 2,366, 1,892, 43, 8, 8 and 0 in 59 minutes, so the ECO's
route keeps the wires of the untouched nets around 9,911 rerouted ones in the
densest logic, while the full route could move them all; that is a reading of
the two runs, not a measured cause.

A full detailed route of the repaired patch (every signal net's wires cleared,
the clock nets kept; a scratch copy of eco/route.tcl, not committed) tested that
reading and did not bear it out: 25,144 violations after its first pass and
7,459 after iteration 1 (release 1.0's full route: 14,431 and 2,366), after
which it was stopped at 55 minutes. The routes of this patch are therefore held
back by the wire and pin density of the copied cones as they lie on the start
gates' sites (412 mm of wire against 361 mm), not by the incremental mode. A
patch that places the copied cones better (or frees the taken-over gates to
move, which the frozen table would then list) is the next step before routing.

On the repaired placement, gatesim passed as well (24 of 24, 4,210 s).

A detailed route of the unrepaired patch of commit c63c762 (9,451 nets, no
overflow in global routing) was stopped in its fifth iteration, about 2 h 20
min after it started, with 3,815 violations left after the fourth and 435 mm
of wire in the block after the first; the placement of the next commit then
read setup -536.5 ps before repair, which made routing an unrepaired patch
pointless. A route of that next patch was stopped after 20 minutes for the
same reason.

Global placement of the copied cones
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From commit 7868693 on, eco/patch_cells.py places the copied cones instead of
laying them on the dead gates' sites. The dead start gates leave the layout
first, so their sites are free. The copied gates are then placed by global
placement (``global_placement -density 0.60``, the floorplan's target density)
around every start cell, which stays locked, while the new flops stay beside
their loads as before. A copied gate whose global place lies within 2 um of a
dead gate of the same function and pins then takes that start cell over: the
cell comes back with its own name, site, size and orientation and the copied
gate's connections, nearest pairs first, one gate each. Detailed placement
then legalizes the new cells alone. The takeover and the pairwise swaps of
the commits before are gone.

Three placements of the same start and copy were compared before any route
(scratch runs at 4 threads; the HPWL is the block's, summed as above):

==========================  ========  ===========  =============  =================================
Placement                   HPWL      Taken over   Start gates    Repair before routing at SS
                            (mm)                   removed
==========================  ========  ===========  =============  =================================
takeover and swaps          337.8     5,023        223            +8.2 ps; 293 added, 340 resized,
(commit f224713)                                                  109 start cells moved
global placement only       305.4     0            5,246          +8.9 ps; 166 added, 95 resized,
                                                                  19 start cells moved
the same, takeover 1 um     305.7     2,752        2,494          +8.9 ps; 165 added, 75 resized,
                                                                  15 start cells moved
the same, takeover 2 um     306.4     3,341        1,905          +8.9 ps; 170 added, 160 resized,
                                                                  20 start cells moved
==========================  ========  ===========  =============  =================================

A detailed route of the placement without takeover (eco/route.tcl on a scratch
copy) left 14,142 violations after its first pass, against 22,862 for the
patch of commit f224713 and 14,431 for release 1.0's full route, and 5,533 at
80 % of iteration 1; it was stopped there to free the machine for the stage
run below. The takeover within 2 um costs 1 mm of HPWL and keeps 3,341 start
cells out of the frozen table, so the patch takes it.

The stage runs (``make patch-route THREADS=8``, commit 7868693) gave::

    cells created        3086 (98 flops, 2988 gates; 6346 gates copied)
    gates reconnected    3358 dead start gates took over copied gates within 2.0 um
                         of their global place
    start cells removed  1888
    nets to route        14649

    Slew and setup repair at SS, before routing
      WC   setup WNS 6.3   setup TNS 0.0   ends 0
    Cells: 182 added, 106 resized, 9 patch cells moved, 21 start cells moved

(HPWL 306.5 mm at 8 threads). Global routing found 9,690 nets without wires
(42 split on their own pins) and routed them with no overflow in 119.6 mm of
guides (160.4 mm for the patch of commit f224713). The detailed route went from
14,801 violations after its first pass to 3,019, 2,401, 250, 37, 7, 7 and 0,
with 374.4 mm of wire in the block (412 mm for the patch of commit f224713,
361 mm for the patch of section "Patch"), no net over the antenna ratio, in
4,379 s, of which about the first 20 minutes shared the machine with the
scratch route above.

Timing rounds of the placed patch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The round (eco/timing.tcl, setup margin 8 ps, hold margin 10 ps, 8 threads)
on the routed patch of commit 7868693, on sign-off's parasitics of that
layout, each corner in a session of its own (ps, flow mode with ``scan_en``
free):

==  ===================================  ======  ==========  ==========
#   Session, first round                 Corner  Setup WNS   Hold WNS
==  ===================================  ======  ==========  ==========
1   input                                SS      -83.6       -26.8
2   input                                FF      +215.0      -22.2
3   slew and setup repair                SS      +8.6        -26.8
4   hold repair                          FF      +213.4      +10.0
5   setup check                          SS      +8.6        +10.1
6   hold check                           FF      +213.4      +9.1
7   result, fresh extraction             SS      -35.9       +9.9
8   result, fresh extraction             FF      +217.1      +9.3
==  ===================================  ======  ==========  ==========

The setup misses at the input were the bank port's address registers
(``u_engine.u_window.first[53]`` to ``u_bank_port.address1[3]``, -83.6 ps,
53 endpoints), in the copied address cone; the hold misses were the new scan
hops into and out of the error log's row registers, as in the first patch.
The round added 243 cells, removed 1, resized 121 and moved 19, and rerouted
538 nets with changed pins and 48 split nets to 0 violations and 0 antenna
nets in 3,498 s. Its fresh extraction read setup -35.9 ps at SS on the same
address registers (``u_engine.u_window.state[2]`` to
``u_bank_port.address1[4]``, 13 endpoints), 44.5 ps below its own setup
check, which timed the 524 changed nets on placement estimates: the routes of
the nets that the round changed took that much more on these paths. The stage
``patch-timing`` therefore became two rounds (commit 9cc4a7a): the first as
before (``patch-round1``, build/patch/round1), then sign-off's parasitics of
its layout (``patch-parasitics-round1``) and a second round on them, whose
layout is release 1.1's.

==  ===================================  ======  ==========  ==========
#   Session, second round                Corner  Setup WNS   Hold WNS
==  ===================================  ======  ==========  ==========
1   input                                SS      -35.9       +9.9
2   input                                FF      +217.1      +9.3
3   slew and setup repair                SS      +8.5        +9.9
4   hold repair                          FF      +215.2      +10.0
5   setup check                          SS      +8.6        +9.9
6   hold check                           FF      +215.2      +9.3
7   result, fresh extraction             SS      -14.9       +10.1
8   result, fresh extraction             FF      +215.7      +9.2
==  ===================================  ======  ==========  ==========

The second round added 5 cells, resized 23 and moved 6, and rerouted 50 nets
with changed pins and 41 split nets to 0 violations in 2,798 s. Its fresh
extraction again read less than its setup check: -14.9 ps at SS, 13
endpoints, from ``u_engine.u_window.state[19]`` into the bank port's chip
enable, write enable and address registers (``u_bank_port.chip_enable[4]``,
-14.9 ps). Hold stayed at +9.2 ps at FF. This is release 1.1's current
layout, and it misses setup at SS.

A path report of the worst path (``state[19]`` to ``chip_enable[4]``, func
mode, eco/session.tcl report task) reads +17.5 ps on the layout of the
second round's hold step with the first round's SPEF and placement estimates
for the changed nets, as the round's setup check timed it, and -14.9 ps on
the second round's layout with its fresh extraction. Of the 32.4 ps, 4.3 ps
are the launching flop's clock and 28 ps lie in its first two nets: the
flop's output net (13 loads, 13.2 fF estimated, 15.7 fF extracted) and the
inverter net after it (19 loads, 15.1 and 17.7 fF, slew 80 and 102 ps); every
later stage is within 0.7 ps. The first round upsized that flop from SDFHx1
(SL) to SDFHx2 (L) and moved it 4 um, so both nets count as changed and are
timed on placement estimates, which read these crowded high-fanout nets 15 to
20 % low. The same holds for ten more window state flops that the first round
resized and moved (eco/moved.txt). A round that may not resize flops was
started to test whether it avoids that; see "Open".

Sign-off of the placed patch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second round's layout (build/patch/final, commit c9857f5 with the frozen
table of eco/moved.txt) went through every check of the sign-off run but the
function runs:

::

    signoff run signoff/atikokan_cat_eco.toml -j 8 --only lock,design,size,equiv,rtl,
        structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,
        lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,
        rebuilt,levels,goals,faults --out build/signoff/patch-partial

bench, coverage, mutants and gatesim were left out to save 70 minutes and more.
The RTL and bench are those of their last passing runs (bench and coverage
pass in each run of the test command, the last on a fresh clone of commit
11007b1; mutants in the whole sign-off of commit b60f25c), but gatesim has not
been run on this layout; it passed (24 of 24) on the repaired placement of
commit f224713. The run gave::

    PASS  structure    7 of 7          PASS  equiv        6 of 6, 102 s
    PASS  macros       11 of 11        PASS  crossings    2 of 2
    PASS  parasitics   3 of 3          PASS  electrical   13 of 13
    FAIL  slack        35 of 36
          fail setup/func/SS: -0.014948 ns (at least 0),
          u_engine.u_window.state[19]$_SDFF_PP0_/QN to u_bank_port.chip_enable[4]$_SDFF_PP0_/D;
          13 of 15248 endpoints miss, by 0.08694 ns in all
    PASS  corners      11 of 11        PASS  frozen       6 of 6 (1,926 placement changes allowed)
    PASS  lvs          7 of 7          PASS  rtl          7 of 7
    PASS  clocks       16 of 16        PASS  sdc          21 of 21
    PASS  routing      6 of 6          PASS  placement    4 of 4
    PASS  drc          3 of 3, 1231 s  PASS  power        4 of 4
    PASS  ir           2 of 2          PASS  grid, size, design, lock, exceptions, constrained
    ERROR goals        2 of 6: the four bench figures (lookup rate, latency,
                       lost lookups) were not measured, since the bench was left out;
                       die area passed
    N/A   antenna, rebuilt, levels, faults
    SIGNOFF FAIL atikokan_cat_eco (not signed off): 23 passed; failed: slack, goals
    figures: cell_area_um2=5894.1 wire_length_um=3.7488e+05 power_mw=40.48
             setup_slack_ns=-0.014948 hold_slack_ns=0.009206
    frozen figures: cells_added 3516, cells_removed 1889, cells_resized 157,
                    cells_moved 37, nets_rerouted 16321

The run took 40 minutes at 8 jobs (power the longest, 2,333 s), beside the
scratch round named under "Open".

Worst slack per mode and corner in that run (ps), against release 1.0 (run
closure) and the patch of commit b60f25c (run release-1.1-round8):

======  ======  ==========  ==========  ===============  ===============
Mode    Corner  Setup       Hold        Setup, b60f25c   Setup, 1.0
======  ======  ==========  ==========  ===============  ===============
func    SS      -14.9       +10.1       +9.3             +6.0
func    TT      +153.5      +12.3       see "Sign-off"   see closure
func    FF      +215.7      +9.2        see "Sign-off"   see closure
shift   SS      +5,755.8    +10.1       see "Sign-off"   see closure
shift   TT      +5,822.2    +12.3       see "Sign-off"   see closure
shift   FF      +5,859.7    +9.2        see "Sign-off"   see closure
======  ======  ==========  ==========  ===============  ===============

Hold at FF reads +9.2 ps, above release 1.0's +2.0 ps; setup at func SS reads
-14.9 ps, 20.9 ps below release 1.0's +6.0 ps, on the bank port's registers in
the copied cones (previous subsection).

.. image:: pictures/patch-placed-marked-small.png

The picture shows that layout (``make patch-picture``; full size in
runs/pictures/patch-placed-marked.png) with the 3,516 cells that the patch,
its repair and its rounds added and the 4,768 start cells whose connections
changed drawn in yellow. The copied cones lie in the channels between the way
macros and in three clusters of the north band, where the parity trees of
release 1.0 lay.

New paths
---------

``make patch-new-paths`` times the paths into, out of and through the 703 logic
cells that the patch and the 8 ps round added (98 flops and 605 gates), in mode
func, each corner in a report session of the round on the SPEFs of the sign-off
run above. Its worst paths are listed below (ps).

==================  ======  ========  ================================================================
Paths               Check   Slack     Worst path
==================  ======  ========  ================================================================
Into new flops      setup   +274.6    ``core_reset_q`` to ``u_error_log.row0_e4[6]`` (SS)
Into new flops      hold    +10.2     ``u_indirect.ind_uncorrectable`` to ``u_error_log.stage_row[3]``/SI (FF)
Out of new flops    setup   +423.0    ``u_error_log.log_valid`` to ``u_axi_regs.s_axi_rdata[0]`` (SS)
Out of new flops    hold    +11.0     ``u_error_log.stage_row[7]`` to ``u_indirect.ind_read_data[99]``/SI (FF)
Through new gates   setup   +243.8    ``cmd_data[73]`` to ``u_engine.command[73]``, through a round buffer (SS)
Through new gates   hold    +10.2     as into new flops (FF)
==================  ======  ========  ================================================================

The same sessions read the whole block at setup +9.3 ps (SS) and hold +8.7 ps
(FF), as sign-off does.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 in control
logic. On the bench of commit 144d495, the default draw was caught in full (30
of 30, 20 of 20, one more control mutant proved equivalent and replaced). Eight
of its 50 mutants lay in the error log and the changed register file, among
them three in cat_error_log.sv. Two further draws (``--seed 2`` and
``--seed 3``, ``make patch-mutant-seeds``) put five more mutants into the error
log. One of them survived, and so did 13 mutants of release 1.0's logic::

    draw      all          control      error log
    default   30 of 30     20 of 20     3 of 3 caught
    seed 2    25 of 30     19 of 20     4 of 4 caught
    seed 3    23 of 30     19 of 20     0 of 1 caught

The error-log survivor held the "several words in one slot" term at 1, which
sets the overflow flag for a single word in error at way index 1 to 7 when the
log is clear. The bench logged single words only at way indices 0 to 4 and 6,
so it missed the term at indices 5 and 7. The other survivors were a
read-data bit of the AXI slave that changed while RVALID waited for RREADY, an
ECC correction position of one way, ingress port bit 11 of the lookup
descriptor, the bank select of the window's queued entries, the upper half of
the hit counter, bit 7 of the active seed 1, one bit of the double-flip mask,
and six that change no port value.

Commit ae01270 adds bench steps from the specification for them, each at the
end of a run so that the stimulus of the earlier steps is unchanged: a single
logged word at every way index with the overflow flag 0 (ecc), reads held under
R-channel back-pressure and a check in every run that RDATA and RRESP stay
stable while RVALID waits (axi), a correction sweep over the 63 data bits whose
code position has bit 3 set (ecc), every ingress port bit (roam), bank 1 ages
in all twelve window entries and the hit counter past 65,536 (saturation),
complemented seeds before a table clear (clear), and double flips that differ
only in bit 6 (ecc). Each of the eight reachable survivors was rebuilt by hand
in a copy of the RTL with the one change, and the new bench failed it in the
run named, while the unchanged RTL passed all 12 runs (18.0 s of simulation,
against 13.7 s before, Verilator at -O0).

The six survivors listed below change no port value, and each passed all 12
runs of the new bench in its own copy. That shows that the bench cannot see
them, but it is no proof of equivalence.

* The correct-gate and read-gate enables of way 6 held at 1: the registers
  behind them reload the values they hold, so only clock power changes.
* The fill gate of window entry 3 on the inverted clock: the entry takes fields
  that are stable through its fill cycle half a cycle early, and nothing reads
  them before the next edge. Static timing would see it, a cycle-based bench
  cannot.
* ``slot_clear`` without its core-reset term: it clears row 0 and tunnel entry
  0 early, and the clear that follows every core reset clears them again.
* ``u_indirect.issued`` reset to 1: it acts only while an access is busy, and
  the first request clears it.
* ``u_clear.requested`` reset to 1: it adds one copy of the seeds at the first
  edge after reset, which differs only for a seed write in that one cycle,
  where the specification leaves the seed of that clear open.

With the bench of commit ae01270 in build/patch/src, ``make patch-mutant-seeds``
gave the figures below. Every mutant of the error log is caught, and the only
survivors are the six listed above that change no port value. The default draw
ran again on that bench in ``make patch-function`` (not finished when the record was written).

::

    draw      all          control      error log
    seed 2    28 of 30     20 of 20     4 of 4 caught
    seed 3    27 of 30     19 of 20     1 of 1 caught

First run, on the first RTL
---------------------------

The first run of the ECO flow, in an earlier checkout, patched the first RTL of
the log, which the testbench then failed: its row registers were one stage
short, so the log named the row of the next slot (design review, row B-2). The
start was the fresh-clone rebuild of section "Start". The patch added 82 flops
and 425 gates and removed 191 gates, and its 1,125 nets routed to 0 violations
in 41 minutes. The per-corner round then took setup from -3.0 to +7.0 ps at SS
and hold from -17.6 to +8.6 ps at FF, added 187 cells and moved none. Its
sign-off run was stopped after 56 minutes, once the bench had failed (10 of 16
items), with frozen (191 and 82 changes allowed), slack, LVS, crossings and the
structural checks passed.

That run decided the per-corner round. On release 1.0's signed-off block the
worst FF hold path, ``lkup_desc[76]`` to ``u_hash.descriptor[76]``, reads::

    sign-off                                    +2.0 ps
    own session per corner, SPEF first          +2.0 ps
    own session per corner, SDC first           +4.2 ps
    both corners in one session, SDC first      +11.7 ps (release 1.0's round)
    both corners in one session, SPEF first     +0.8 ps

The data path and the capture clock are equal in every case. The difference is
the reference register that the SDC's input delay takes its mean arrival from,
which depends on the corners loaded and on whether the SPEF is there. The round
of release 1.1 therefore loads one corner a session and reads the SPEF first.

An equivalence run of that patch before routing (``--only equiv``, 36 minutes)
left 710 registers and 24 SRAM write-data inputs undecided at ABC's conflict
limit and disproved none. All lie in CRC and SEC-DED parity trees, which the
resynthesis restructured while the layout keeps release 1.0's gates.
eco/check_points.py stands in for them. It found every undecided cone equal to
its cone in release 1.0's signed-off netlist (734 of 734), and eco/rtl_equiv.py
proved the 2,022 bits of the points' RTL wires equal between the two RTL
versions with yosys (equiv_simple, 2 min 42 s). The check failed, as it should,
on a netlist with one gate of such a cone changed and on a log without one
proof.

.. image:: pictures/patch-small.png

The picture above shows the layout of that first run.

Patch of release 1.0.1's layout
-------------------------------

From commit c717ca2 on, the start is release 1.0.1's signed-off layout after
its second timing round, and from commit 832d6ef on the rounds keep every
flop's size. ``make patch-timing THREADS=6`` ran on that start at commit
8443eff. The copy and its repair before routing gave the lines below::

    cells created        3120 (98 flops, 3022 gates; 6410 gates copied)
    gates reconnected    3388 dead start gates took over copied gates within 2.0 um of their global place
    start cells removed  1726
    Setup at SS after repair: WNS 8.0 ps, TNS 0.0 ps, 0 endpoints
    Cells: 184 added, 113 resized, 17 patch cells moved, 17 start cells moved

Detailed routing went from 14,065 violations to 0 in nine passes (4,145 s).
The stages and their slacks on each layout's own sign-off parasitics are
listed below (SS setup, FF hold, in ps).

==========================  ===========  ==========  ======================  ========
Layout                      Setup at SS  Hold at FF  Cells                   Time (s)
==========================  ===========  ==========  ======================  ========
Routed patch                -75.0 (424)  -31.2       as above                4,145
First round, its checks     +8.8         +10.0       279 added, 80 resized,  3,076
                                                     19 moved
First round, routed         -68.0 (129)  +8.3
Second round, its checks    +8.8         +10.0       30 added, 17 resized,   2,867
                                                     5 moved
Second round, routed        -11.3 (8)    +9.5
==========================  ===========  ==========  ======================  ========

A sign-off run of the frozen, equiv, electrical, clocks and slack checks on
the second round's layout (``--only``, with the frozen table generated again
by ``make patch-moved-cells`` and ``make patch-frozen-table``) gave::

    PASS  frozen       6 of 6 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 78 s
    FAIL  slack        35 of 36 items passed, 134 s
            fail setup/func/SS: -0.01128 ns (at least 0), u_engine.u_window.state[32]$_SDFF_PP0_/QN to u_bank_port.address1[4]$_DFF_P_/D; 8 of 15250 endpoints miss, by 0.05376 ns in all
    PASS  clocks       16 of 16 items passed, 351 s

Every failing endpoint is a bank port address, fed by the window state through
the copied address cones. The first round's worst path
(``u_engine.u_window.first[54]`` to ``u_bank_port.address1[4]``) read
-68.0 ps on the extracted layout and +63.6 ps with every net on placement
estimates. The estimates put the flop's output net at 8.3 fF, against 17.1 fF
extracted, and the inverter after it at 5.9 fF, against 10.5 fF. A round
times only the nets that it changes on estimates, but those are the long nets
of the copied cones, so each round's route takes back part of what its checks
found. Keeping the flop sizes did not help here. The first round missed by
68.0 ps on this start, against 35.9 ps for the round that could resize flops
on release 1.0's layout.

Open
----

* Release 1.1 has no SIGNOFF PASS. The last whole sign-off run (section
  "Sign-off", the patch of commit b60f25c) ended SIGNOFF OPEN with equiv
  undecided on 1,197 points. The patch that ``make signoff`` now builds takes
  those cones in the new structure and places them by global placement; equiv
  passes on its routed layout (section "Sign-off of the placed patch"), so
  the pending row 'tool:' was removed: the fault lay in the layout's
  structure, not in the command. ``make patch-points``, which stood in for
  equiv, is no longer part of ``make signoff``.
* The patch of release 1.0.1's layout misses setup at func SS by 11.3 ps
  after two rounds (section "Patch of release 1.0.1's layout"), since the
  rounds time the nets that they change on placement estimates that read the
  copied address cones' long nets at about half their routed capacitance. On
  release 1.0's layout the same patch missed by 14.9 ps. A round whose changed
  nets are timed on routed or global-route parasitics before its detailed
  route, or a third round, is the next run.
* The whole sign-off run with ``--record`` (with gatesim, bench, coverage and
  mutants on this layout), ``make handoff`` and ``signoff run --release``
  remain to be run on a layout that meets setup, and with them the scan chain
  lengths and worst new paths of this patch.
* The frozen table, generated on the patch of release 1.0.1's layout, names
  1,726 removed gates, 17 start cells that the repair before routing upsized
  and moved, and 17 start cells that the rounds moved, one by one. The removed
  gates are the start's parity cones that the resynthesized structure
  replaces. A shorter list would need a patch that keeps those trees, which
  equiv could not prove.
* The 3,388 start gates that copied gates took over keep their sites and
  sizes but not their connections. The frozen check allows that (it keeps
  placement, not the netlist), and the record says it here.
* Six mutants change no port value (section "Mutants"). The default draw of
  the sign-off run passed, with one survivor noted in the update engine's
  outcome logic of release 1.0 (a constant bit of ``u_engine.outcome``).
* The bench holds BREADY high, drives lookup and entry ports 1 to 4 in its
  random steps, takes only two counters past 16 bits, sweeps ECC correction in
  one way, and checks an uncorrectable indirect read on its check byte and
  status only.
* The stage hashes name some inputs by absolute path, so a build folder is
  reused only by a checkout at the same path.
* Release 1.0's open items stand, except the two-corner session of its timing
  round, which the per-corner round replaces.

.. image:: pictures/patch-marked-small.png

The picture shows release 1.1's patched layout (the 8 ps round), made by
``make patch-picture``, with the 703 logic cells that the patch and its round
added drawn in yellow. Most of them lie in a cluster of the north band near
x = 155 um and along the channels between the way macros near the centre of
the die.
