Release 1.1
===========

This record holds the sign-off and hand-off of release 1.1 on release 1.0.1's
layout (section "On release 1.0.1's layout"), and after it the release run of
an earlier patch on release 1.0's layout, which ended SIGNOFF OPEN (sections
"Earlier patch on release 1.0's layout" to "Open").

On release 1.0.1's layout
-------------------------

The stages up to the second timing round ran with ``make patch-timing
THREADS=6`` at commit 8443eff, and the third round (eco/fitted) with ``make
patch-timing THREADS=8`` at commit d485df2, on one build folder (run record
"Release 1.1, the error-log ECO", sections "Patch of release 1.0.1's layout"
and "Third round with fitted estimates"). Then

::

    make signoff RECORD=--record THREADS=8

at commit d485df2 found every stage up to date and ran the whole sign-off of
signoff/atikokan_cat_eco.toml from 04:18 to 06:56 (2 h 38 min) and the
project's own checks after it. It ended::

    SIGNOFF PASS atikokan_cat_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

The checks, slacks per mode and corner and the own checks are listed in the
run record "Release 1.1, the error-log ECO", section "Sign-off of the third
round's layout"; the figures went to runs/signoff.csv under atikokan_cat_eco
(commit 91d1bbc). ``make patch-new-paths THREADS=2`` on the same layout, in
mode func, read the worst paths into, out of and through the cells that are
new or reconnected (1,559 flops and 7,210 gates)::

    group               check   WC (SS)   BC (FF)
    into new flops      setup   +9.9      +217.0
    into new flops      hold    +23.0     +10.3
    out of new flops    setup   +9.3      +436.8
    out of new flops    hold    +23.9     +10.3
    through new gates   setup   +8.5      +232.8
    through new gates   hold    +23.6     +10.5

The worst setup path through new gates at SS runs from
``u_engine.u_window.state[12]`` through new gates to
``u_bank_port.write_enable[6]`` (+8.5 ps).

``make handoff HANDOFF_STAGE=patch THREADS=4`` at commit 91d1bbc built the
fifteen views from build/patch/final.odb and the parasitics of that sign-off
run. The manifest records the commit, a clean tree, the SIGNOFF PASS of that
database and the third round's stamp (8f79bd1564767de2) equal to the hash of
the commit's inputs. The view check passed 13 of 13 checks (supply netlist
with 36,305 instances, 489 signal bits, the 3,424 objects of each SDC). The
views are listed below with their sizes in bytes.

==================  ====================================  ==========
View                File in build/handoff/                Bytes
==================  ====================================  ==========
GDS                 ``atikokan_cat.gds``                  64,911,764
LEF                 ``atikokan_cat.lef``                  767,823
Liberty, SS         ``atikokan_cat_SS.lib``               364,468
Liberty, FF         ``atikokan_cat_FF.lib``               363,365
Netlist             ``atikokan_cat.v``                    4,792,735
Supply netlist      ``atikokan_cat.pg.v``                 5,881,927
SPEF, SS, TT, FF    ``atikokan_cat_SS.spef`` and others   75,003,466 each
SDC, func           ``atikokan_cat_func.sdc``             212,210
SDC, shift          ``atikokan_cat_shift.sdc``            221,451
Pin order           ``pins.cfg``                          2,871
Kit set-up script   ``setup_kit.py``                      6,322
Macro placement     ``macro_placement.tsv``               1,084
Scan chains         ``scan_chains.json``                  370,262
Manifest            ``MANIFEST.tsv``                      11,729
==================  ====================================  ==========

``signoff run signoff/atikokan_cat_eco.toml --release`` has not been run on
this layout, and no single ``make signoff`` from a fresh clone with an empty
build folder has built it. Until they are, release 1.0.1 stays the block that
the chip is built around.

Earlier patch on release 1.0's layout
-------------------------------------

This record is of the release run of the patch that kept release 1.0's parity
trees (commit b60f25c). The patch that the project builds from commit 7868693
on also copies those trees from the resynthesized netlist, places them by
global placement, is repaired before routing and goes through two timing
rounds (from commit 9cc4a7a); its layout misses setup at func SS by 14.9 ps, so
its release run has not been made (run record "Release 1.1, the error-log
ECO", sections "The parity cones in the new structure" to "Sign-off of the
placed patch").

Release 1.1 is release 1.0's layout with the error log ``ERR_LOG`` patched in
(run record "Release 1.1, the error-log ECO"). Its release run was

::

    make patch-signoff RECORD=--record THREADS=8

at commit 144d495, in a new checkout with an empty build folder, which is what
``make signoff`` runs from commit fba4a06 on. It rebuilt release 1.0's layout
(from 02:17), patched, routed and timed the change, and started the sign-off
run of signoff/atikokan_cat_eco.toml at 06:17, 4 h 00 min after the start. That
sign-off run had not ended when its figures were first recorded. The timing
round was then run again with a setup margin of 8 ps (commit b60f25c), since
the first round left setup at SS 0.3 ps below release 1.0's, and

::

    make signoff RECORD=--record THREADS=8

on the same build, at commit b60f25c, found every stage before the round up to
date, took the new round's layout, and ran the whole sign-off from 12:40 to
14:20 (1 h 40 min) and the project's own checks after it. A build from an empty
folder therefore takes about 4 h for the stages and 1 h 40 min for the
sign-off on this machine at 8 threads; the two parts ran on the same build in
two sessions, not in one command.

Sign-off
--------

The sign-off run ended::

    SIGNOFF OPEN atikokan_cat_eco (not signed off): 28 passed; open: equiv;
    not applicable: antenna, rebuilt, levels, faults, record

equiv left 1,149 registers and 48 SRAM write-data inputs undecided and
disproved none; it is open through the pending row 'tool:' of the
configuration (run record "Release 1.1, the error-log ECO", section
"Sign-off"). Every other check passed, among them bench (16 of 16), gatesim (24
of 24), coverage, mutants, rtl, frozen (6 of 6), slack (36 of 36), drc, lvs,
routing, power and ir. The run wrote its figures to runs/signoff.csv under
atikokan_cat_eco. With equiv open, release 1.1 is not signed off, and
``signoff run signoff/atikokan_cat_eco.toml --release``, in which an open item
fails, was not run.

Own checks
----------

``make signoff`` ran the target, macro power, scan shift and equivalence-point
checks after the sign-off run, and all passed::

    SLVT share of standard cells      0.85% (296 of 34764)            <= 28%            pass
    utilization at floorplan          53.02%                          53% +/- 0.5       pass
    outline width to height           1.600 (233.77 x 146.07 um)      1.6 +/- 0.01      pass
    clk skew at SS                    64.7 ps (6676 clock pins)       <= 100 ps         pass
    clk skew at FF                    53.9 ps (6676 clock pins)       <= 100 ps         pass
    axi_clk to clk at crossings, SS   -8.1 ps                         within +/- 47 ps  pass
    axi_clk to clk at crossings, FF   -1.6 ps                         within +/- 17 ps  pass
    TARGETS PASS (30 s)
    MACRO POWER PASS (9 macros, 2.82 to 2.87 mW)

    chain  clock    length  scan_out errors  flops out of order  result
        0  clk         971                0                   0  pass
        7  axi_clk     342                0                   0  pass
    SCAN SHIFT PASS (47 s), all eight chains

    points: 1197 undecided by equiv
    layout cones equal to release 1.0's: 1197
    RTL equivalence: 2206 equiv cells selected, 0 unproven, 1197 points proven
    check_points: PASS

Hand-off
--------

``make handoff THREADS=4`` at commit 08d1cc5 built the fifteen views from the
patched layout of the 8 ps round (``HANDOFF_STAGE=patch``) and the parasitics
of the sign-off run above, in about 4 minutes.
The manifest records the commit, a clean tree and a timing-round stamp equal to
the hash of the commit's inputs. The macro placement written from the database
equals flow/macro_placement.tsv, and the view check passed 13 of 13 checks
(ports, LEF pins and edges, Liberty pins and supplies, pin order, supply
netlist with 34,773 instances, and the 3,424 objects of each SDC). The views
are listed below with their sizes in bytes.

==================  ====================================  ==========
View                File in build/handoff/                Bytes
==================  ====================================  ==========
GDS                 ``atikokan_cat.gds``                  61,483,298
LEF                 ``atikokan_cat.lef``                  771,547
Liberty, SS         ``atikokan_cat_SS.lib``               364,437
Liberty, FF         ``atikokan_cat_FF.lib``               363,359
Netlist             ``atikokan_cat.v``                    4,562,839
Supply netlist      ``atikokan_cat.pg.v``                 5,606,071
SPEF, SS, TT, FF    ``atikokan_cat_SS.spef`` and others   69,646,728 each
SDC, func           ``atikokan_cat_func.sdc``             226,292
SDC, shift          ``atikokan_cat_shift.sdc``            222,371
Pin order           ``pins.cfg``                          2,871
Kit set-up script   ``setup_kit.py``                      6,322
Macro placement     ``macro_placement.tsv``               1,084
Scan chains         ``scan_chains.json``                  370,230
Manifest            ``MANIFEST.tsv``                      11,624
==================  ====================================  ==========

The timing model sessions, one corner each, read setup +13.5 ps and hold +13.0
ps at SS, and setup +225.1 ps and hold +7.1 ps at FF, from the SDC without
``set_driving_cell``; these are not sign-off figures. Since the sign-off ended
open, these views are of a layout that is not signed off.

Open
----

The open items are those of the run record "Release 1.1, the error-log ECO".
The first of them is equiv: until a run decides its 1,197 points, or the
pending row is accepted, release 1.1 has no SIGNOFF PASS, cannot pass the
release bars, and release 1.0 stays the block for chip integration.
