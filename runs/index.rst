Run table
=========

Each run that decided something is listed below. Up to the clock tree, timing is
at SS with estimated placement parasitics, uncertainty and OCV derates included,
with ideal clocks at placement and propagated clocks from the tree on. The last
two rows are whole sign-off runs on extracted parasitics, worst of both modes and
all corners. Hold is at FF. Area is the standard-cell area.

======================  ==========  ========  ========  =========  ========  ======  ==============
Run                     Stage       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC     Area (um2)
======================  ==========  ========  ========  =========  ========  ======  ==============
placement-depth8        placement   -14.4     -165      -4.2       n/a       n/a     not recorded
placement-depth12       placement   -48.2     -1,478    n/a        n/a       n/a     not recorded
placement-depth12-crc   placement   -0.4      -0.4      -10.8      n/a       n/a     not recorded
cts-leaves              clock tree  not run   not run   -80.9      n/a       n/a     stopped
cts-stepped             clock tree  +0.3      0         +19.9      n/a       n/a     not recorded
cts-final-hook          clock tree  +1.3      0         +19.6      n/a       n/a     not recorded
signoff-first           GDS         -13.9     -81.4     +7.8       0         0       6,426.2
eco-first               GDS, ECO    +7.7      0         +7.9       0         0       6,426.9
reset-events            GDS         -4.1      -6.1      -10.5      0         n/a     not recorded
======================  ==========  ========  ========  =========  ========  ======  ==============

Cell counts of the early runs are in the records: 27,778 placed at depth 8,
35,981 instances at depth 12, and 44,184 standard cells after the final tree.
DRC is the count of markers that sign-off judges. The stock markers that it
leaves out numbered 52,572 and 52,648. The records placement-first.rst,
clock-tree-first.rst, signoff-first.rst and eco-first.rst give the causes and
fixes. The row reset-events is the netlist of commit d1c60d8 on the finished
block, timed on sign-off's parasitics ahead of its ECO round (run record
reset-events.rst).
