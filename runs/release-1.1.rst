Release 1.1
===========

Release 1.1 is release 1.0's layout with the error log ``ERR_LOG`` patched in
(run record "Release 1.1, the error-log ECO"). Its release run was

::

    make patch-signoff RECORD=--record THREADS=8

at commit 144d495, in a new checkout with an empty build folder, which is what
``make signoff`` runs from commit fba4a06 on. It rebuilt release 1.0's layout
(from 02:17), patched, routed and timed the change, and started the sign-off
run of signoff/atikokan_cat_eco.toml at 06:17, 4 h 00 min after the start. The
sign-off run judged the bench of commit ae01270, whose steps were copied into
build/patch/src before it started.

Sign-off
--------

The sign-off run had given these verdicts when this record was written, 70
minutes into the run::

    PASS  lock, placement, grid, size, structure, parasitics, electrical,
          corners, crossings, design, lvs, exceptions, clocks, constrained, sdc
    PASS  slack        36 of 36 items passed
    PASS  frozen       6 of 6 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules

At 88 minutes equiv ended OPEN (4 of 6 items, 1,149 registers and 48 SRAM
write-data inputs undecided, none disproved, open through the pending row
'tool:'), and at 93 minutes bench passed 16 of 16 items on the bench of commit
ae01270. The checks rtl, gatesim, coverage, mutants, drc, routing, power, ir,
macros, levels, goals, faults and record had given no verdict 95 minutes into
the run. A run of
``signoff run signoff/atikokan_cat_eco.toml --release -j 4`` was started on the
same layout at the same time, and had passed the same checks so far. Neither
run is a sign-off, so release 1.1 is not signed off, and runs/signoff.csv has
no record of it.

Own checks
----------

The target and scan shift checks of ``make signoff`` were run by hand on the
same layout while the sign-off run went on, with the commands of
``make patch-targets`` and ``make patch-scan-shift``. ``make patch-points`` passed on the
equivalence points of the sign-off run (1,197 of 1,197 cones equal to release
1.0's, their RTL proved unchanged). The macro power check, which reads the power
report of the sign-off run, had not run.

::

    SLVT share of standard cells      0.85% (297 of 34762)            <= 28%            pass
    utilization at floorplan          53.02%                          53% +/- 0.5       pass
    outline width to height           1.600 (233.77 x 146.07 um)      1.6 +/- 0.01      pass
    clk skew at SS                    64.7 ps (6676 clock pins)       <= 100 ps         pass
    clk skew at FF                    53.9 ps (6676 clock pins)       <= 100 ps         pass
    axi_clk to clk at crossings, SS   -8.1 ps                         within +/- 47 ps  pass
    axi_clk to clk at crossings, FF   -1.6 ps                         within +/- 17 ps  pass
    TARGETS PASS (44 s)

    chain  clock    length  scan_out errors  flops out of order  result
        0  clk         971                0                   0  pass
        7  axi_clk     342                0                   0  pass
    SCAN SHIFT PASS (73 s), all eight chains

Hand-off
--------

``make handoff THREADS=4`` at commit ae01270 built the fifteen views from the
patched layout (``HANDOFF_STAGE=patch``, the default from commit fba4a06 on)
and the sign-off run's parasitics in 4 minutes, while the sign-off run went on.
The manifest records the commit, a clean tree and a timing-round stamp equal to
the hash of the commit's inputs. The macro placement written from the database
equals flow/macro_placement.tsv, and the view check passed 13 of 13 checks
(ports, LEF pins and edges, Liberty pins and supplies, pin order, supply
netlist with 34,771 instances, and the 3,424 objects of each SDC). The views
are listed below with their sizes in bytes.

==================  ====================================  ==========
View                File in build/handoff/                Bytes
==================  ====================================  ==========
GDS                 ``atikokan_cat.gds``                  61,478,002
LEF                 ``atikokan_cat.lef``                  771,082
Liberty, SS         ``atikokan_cat_SS.lib``               364,439
Liberty, FF         ``atikokan_cat_FF.lib``               363,359
Netlist             ``atikokan_cat.v``                    4,562,690
Supply netlist      ``atikokan_cat.pg.v``                 5,605,862
SPEF, SS, TT, FF    ``atikokan_cat_SS.spef`` and others   69,645,830
SDC, func           ``atikokan_cat_func.sdc``             226,292
SDC, shift          ``atikokan_cat_shift.sdc``            222,371
Pin order           ``pins.cfg``                          2,871
Kit set-up script   ``setup_kit.py``                      6,322
Macro placement     ``macro_placement.tsv``               1,084
Scan chains         ``scan_chains.json``                  370,230
Manifest            ``MANIFEST.tsv``                      11,624
==================  ====================================  ==========

The timing model sessions read setup +10.3 ps and hold +13.0 ps at SS, and
setup +224.8 ps and hold +6.8 ps at FF, from the SDC without
``set_driving_cell``. Since the sign-off run had not ended, these views are of
a layout that is not signed off.

Open
----

The open items are those of the run record "Release 1.1, the error-log ECO".
The first of them is that both sign-off runs must end, and the record and
release runs must give SIGNOFF PASS, before release 1.1 can replace release 1.0
at chip integration.
