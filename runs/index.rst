Run table
=========

Each run that decided something is listed below. Timing is at SS with estimated
placement parasitics and ideal clocks, uncertainty and OCV derates included.

======================  ==========  =========  ========  =========  ========  ======  =================
Run                     Stage       WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC     Cells (placed)
======================  ==========  =========  ========  =========  ========  ======  =================
placement-depth8        placement   -14.4      -165      -4.2       n/a       n/a     27,778
placement-depth12       placement   -48.2      -1,478    n/a        n/a       n/a     not recorded
placement-depth12-crc   placement   -0.4       -0.4      -10.8      n/a       n/a     35,981 instances
======================  ==========  =========  ========  =========  ========  ======  =================

The record placement-first.rst gives the cause and fix. Clock tree, routing and
GDS have not been run.
