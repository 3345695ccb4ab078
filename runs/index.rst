Run table
=========

Each run that decided something is listed below. Timing is at SS with estimated
placement parasitics, uncertainty and OCV derates included, with ideal clocks at
placement and propagated clocks from the tree on. Hold is at FF.

======================  ==========  =========  ========  =========  ========  ======  =================
Run                     Stage       WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC     Cells (placed)
======================  ==========  =========  ========  =========  ========  ======  =================
placement-depth8        placement   -14.4      -165      -4.2       n/a       n/a     27,778
placement-depth12       placement   -48.2      -1,478    n/a        n/a       n/a     not recorded
placement-depth12-crc   placement   -0.4       -0.4      -10.8      n/a       n/a     35,981 instances
cts-leaves              clock tree  not run    not run   -80.9      n/a       n/a     stopped, RSZ-0060
cts-stepped             clock tree  +0.3       0         +19.9      n/a       n/a     49,099 instances
cts-final-hook          clock tree  +1.3       0         +19.6      n/a       n/a     44,184 std cells
======================  ==========  =========  ========  =========  ========  ======  =================

The records placement-first.rst and clock-tree-first.rst give the causes and
fixes.
