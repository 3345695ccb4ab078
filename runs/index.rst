Run table
=========

Each run that decided something is listed below. Up to the clock tree, timing is
at SS with estimated placement parasitics, uncertainty and OCV derates included,
with ideal clocks at placement and propagated clocks from the tree on. The GDS
rows are whole sign-off runs on extracted parasitics, worst of both modes and
all corners. Hold is at FF. Area is the standard-cell area.

======================  ==========  ========  ========  =========  ========  ========  ==============  ============
Run                     Stage       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC       Area (um2)      Cells
======================  ==========  ========  ========  =========  ========  ========  ==============  ============
placement-depth8        placement   -14.4     -165      -4.2       n/a       n/a       not recorded    27,778
placement-depth12       placement   -48.2     -1,478    n/a        n/a       n/a       not recorded    not recorded
placement-depth12-crc   placement   -0.4      -0.4      -10.8      n/a       n/a       not recorded    not recorded
cts-leaves              clock tree  not run   not run   -80.9      n/a       n/a       stopped         stopped
cts-stepped             clock tree  +0.3      0         +19.9      n/a       n/a       not recorded    not recorded
cts-final-hook          clock tree  +1.3      0         +19.6      n/a       n/a       not recorded    44,184
signoff-first           GDS         -13.9     -81.4     +7.8       0         0         6,426.2         not recorded
eco-first               GDS, ECO    +7.7      0         +7.9       0         0         6,426.9         44,979
reset-events            GDS         -4.1      -6.1      -10.5      0         n/a       not recorded    not recorded
eco-pin-access          GDS, ECO    +3.9      0         +5.6       0         0         6,382.3         44,500
closure-tree            clock tree  +0.6      0         +9.9       n/a       n/a       5,663.1         34,091
closure                 GDS, ECO    +6.0      0         +2.0       0         0         5,677.0         34,256
release-1.1-first       GDS, patch  +7.0      0         +8.6       0         not run   5,745.6         34,757
release-1.1             GDS, patch  +5.7      0         +8.7       0         not done  5,749.3         34,762
release-1.1-round8      GDS, patch  +9.3      0         +8.7       0         pass      5,749.5         34,764
restructure-placed      placement   -536.5    -137,641  n/a        n/a       n/a       not recorded    not recorded
restructure-repaired    placement   +8.2      0         n/a        0         n/a       not recorded    35,745
restructure-global      placement   +6.3      0         n/a        0         n/a       not recorded    not recorded
restructure-round2      GDS, patch  -14.9     -86.9     +9.2       0         pass      not recorded    not recorded
release-1.0.1-first     GDS, round  +0.6      0         +5.6       0         0         5,719.1         34,688
release-1.0.1           GDS, round  +8.2      0         +5.4       0         0         5,695.9         34,387
release-1.1-on-1.0.1    GDS, patch  -11.3     -53.8     +9.5       0         not run   not recorded    not recorded
release-1.1-fitted      GDS, patch  +8.3      0         +10.1      0         0         5,936.2         36,296
======================  ==========  ========  ========  =========  ========  ========  ==============  ============

Cell counts of the early runs are in the records: 27,778 placed at depth 8,
35,981 instances at depth 12, and 44,184 standard cells after the final tree.
DRC is the count of markers that sign-off judges. The stock markers that it
leaves out numbered 52,572 and 52,648. The records placement-first.rst,
clock-tree-first.rst, signoff-first.rst and eco-first.rst give the causes and
fixes. The row reset-events is the netlist of commit d1c60d8 on the finished
block, timed on sign-off's parasitics ahead of its ECO round (run record
reset-events.rst).

The last three rows belong to the same netlist. eco-pin-access is the whole
sign-off run of the fixed ECO round on the layout of reset-events, which failed
only clock-pin slew at TT (run record eco-pin-access.rst). closure-tree is the
tree stage of the closing run, on estimated parasitics, and closure is its whole
sign-off run, SIGNOFF PASS from an empty build (run record closure.rst). The
hold buffer trials at the tree stage are in hold-at-cause.rst, and the
comparison of the flow's parasitics with sign-off's in flow-correlation.rst.
Cells are standard cells without taps, fill and decap.

The rows release-1.1-first and release-1.1 are the ECO of release 1.1, release
1.0's layout with the error log patched in (run record eco-1.1.rst).
release-1.1-first patched the first RTL of the log, whose bench failed. Its
slacks come from the timing reports of a sign-off run stopped before DRC.
release-1.1 is the release run, the whole sign-off of the patch of the fixed RTL
after its timing round, whose DRC had not finished at the time of the record.
release-1.1-round8 is the same patch after a timing round with a setup margin
of 8 ps, and its whole sign-off run (SIGNOFF OPEN, equiv on its pending row,
every other check passed); it is release 1.1's layout.
restructure-placed and restructure-repaired are the patch that also copies the
parity cones that equiv left undecided (commit f224713), before and after its
repair at SS, timed on the placement with the SPEF of an earlier layout for the
nets it shares and placement estimates for the others; overflow is that of its
global route (run record eco-1.1.rst, section "The parity cones in the new
structure"). Its cells are counted as the release-1.1-first row counts them.
restructure-global is the same copy placed by global placement (commit
7868693), after its repair at SS, timed as restructure-repaired; restructure-round2
is its layout after two timing rounds, in a sign-off run of every check but
the function runs (run record eco-1.1.rst, section "Sign-off of the placed
patch"), which failed setup at func SS, and goals on the bench figures that
it did not measure.
Cells and area are standard cells without taps, fill and decap. The
release-1.1 rows count them as the closure row does (34,256 cells and
5,677.0 um2 in release 1.0), the release-1.1-first row in a way that gave 34,254
cells and 5,676.9 um2 for release 1.0.

The row release-1.0.1-first is the first run of release 1.0.1, release 1.0's
RTL with the table-clear mend built anew, after its ECO stage and a second
timing round, in its whole sign-off run, which failed only the die-area goal
(run record release-1.0.1.rst). The row release-1.0.1 is the third run, with
the outline held and the SRAM clock pins hung on nets that drive flops, whose
whole sign-off run ended SIGNOFF PASS (same record). The row release-1.1-on-1.0.1 is release
1.1's patch on that layout after its two timing rounds, in a sign-off run of
the frozen, equiv, electrical, clocks and slack checks (run record eco-1.1.rst,
section "Patch of release 1.0.1's layout"). The row release-1.1-fitted is the same
patch after a third round whose changed nets take wire values fitted to
sign-off's SPEF, in its whole sign-off run, SIGNOFF PASS with 29 checks passed
(run record eco-1.1.rst, sections "Third round with fitted estimates" and
"Sign-off of the third round's layout"; hand-off in release-1.1.rst).
