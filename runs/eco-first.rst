First ECO round
===============

The first full pass (run record "First full pass") missed setup at func SS on 10
endpoints by up to 13.9 ps, and 17 pins exceeded the 320 ps slew limit on
extracted wires. Both were taken to a scripted ECO round on the finished block
(``make eco``, flow/eco/eco.tcl), so that the routing of every untouched net was
kept.

The round reads the sign-off run's own SPEF of the finished block at SS and FF,
which ``make eco`` makes with ``signoff run -D layout=final --only parasitics``.
An extraction of the flow's own had put the ``clk`` tree 80 ps earlier than the
sign-off parasitics do, and would have led the repair astray. The round then
repairs slew with a 10% margin, hold and setup with 5 ps margins, places only the
new and resized cells with the rest locked, clears the wires of the nets whose
pins changed, and routes them again. The ``axi_clk`` root trim found the two
trees 2.2 ps apart on the sign-off parasitics and removed no buffer.

The ECO report gives the figures below::

    Before, parasitics sign-off SPEF
      corner  setup WNS  setup TNS   hold WNS   hold TNS
      WC          -13.9      -81.4       21.7        0.0
      BC          202.7        0.0        7.8        0.0
    Cells: 2 added, 1 removed, 71 resized (67 of them in the same layout), 1 moved
    Nets: 15 with changed or moved pins, 13 wires cleared for rerouting
    Router: 0 violations, 0 nets over the antenna ratio
    After, parasitics extracted here
      WC            7.7        0.0       22.1        0.0
      BC          202.3        0.0        7.9        0.0

Repair design inserted 2 buffers on 2 nets, and setup repair swapped 67 cells to
SLVT in place and sized 4 up. The router started from the kept wiring and needed
five passes over the whole die (510, 246, 243, 8 and 0 markers). The
round took 33 minutes on 8 threads, most of it in detailed routing.

.. image:: pictures/eco.png

The whole ``signoff`` run on the ECO layout, recorded with ``--record`` in
runs/signoff.csv, ended SIGNOFF PASS with 28 checks passed and five not
applicable (frozen, antenna, rebuilt, levels, faults). It took 18 minutes on 8
threads.

=====================================  ===================  ==================
Figure                                 First full pass      After the ECO
=====================================  ===================  ==================
Setup slack, worst of modes, corners   -13.9 ps (func SS)   +7.7 ps
Hold slack, worst of modes, corners    +7.8 ps (FF)         +7.9 ps
Slew pins over 320 ps                  17                   0
Cell area                              6,426.2 um2          6,426.9 um2
Wire length                            346,722 um           346,768 um
Power, workload at TT                  40.87 mW             40.88 mW
Static drop, VDD and VSS               1.05%, 1.44%         1.05%, 1.44%
Kit DRC markers judged                 0                    0
=====================================  ===================  ==================

The project's own checks passed on the ECO layout with the sign-off parasitics:
``clk`` skew 80.6 ps at SS and 63.8 ps at FF, ``axi_clk`` 15.1 and 9.9 ps,
``axi_clk`` minus ``clk`` at the crossings +15.4 ps at SS and +12.5 ps at FF
(limits 47 and 17 ps), SLVT 0.86% of cells, utilization 56.81% after routing,
each macro's power at least the required figure, and the scan shift through all
eight chains.

The hold margin at FF, 7.9 ps, is the smallest figure left. The kit's deck ran on
72 of the die's 360 windows, as the sign-off tool draws them, so the other
windows were not checked in this run.
