==============================
Atikokan-CAT Integration Notes
==============================

1 Block
=======

``atikokan_cat`` is placed in the chip as one hard block with nine SRAM macros
inside it. The header parser connects to the lookup pins on the west edge, the
forwarding stage to the result pins on the east edge, and the command stream and
an AXI4-Lite master to the north edge. Its ports, budgets and register map are
given in the interface specification, and its function, floorplan and clocking in
the specification.

The block never stalls lookups, but commands, indirect table reads and tunnel
accesses run only in cycles without a lookup. The header parser must therefore
leave idle cycles. The share that remains at the required lookup rate is derived
in the specification, section 1.

2 Clocks
========

``clk`` (1.0 GHz) and ``axi_clk`` (500 MHz) enter at the north centre. ``axi_clk``
must come from the chip's divider of ``clk``, edge-aligned and in phase, so that
each rising edge of ``axi_clk`` falls on a rising edge of ``clk`` at the block's
pins. Either phase after reset is allowed (``axi_clk`` rising on odd or on even
``clk`` edges). The paths between the two clocks are timed inside the block with
1 ns of setup, and the block balances its ``axi_clk`` tree to the insertion delay
of its ``clk`` tree. The chip must therefore deliver both clock pins with matched
arrival and include their skew in its own clock budget.

The AXI4-Lite ports are timed against ``axi_clk``, so the chip's AXI master must
run on ``axi_clk`` itself and not on ``clk`` with an enable. The lookup, result and
command ports are timed against ``clk``.

3 Resets
========

``rst_n`` resets the core and ``s_axi_aresetn`` the AXI side. Both are synchronous
and active low. The chip's reset controller must assert and release ``rst_n`` on
``clk`` and ``s_axi_aresetn`` on ``axi_clk``, and hold each one low for at least
two ``axi_clk`` cycles. The clocks must run while a reset is asserted, because the
block has no asynchronous reset. The two resets may be asserted independently, and
the specification, section 8.3, gives what each one clears and keeps.

A core reset clears the client table and the tunnel table. After it, software
reloads the tunnel descriptors over AXI4-Lite and the command source inserts the
clients again once ``cmd_ready`` has risen.

4 Port timing
=============

The input and output budgets of the interface specification, section 1, are the
external delays that the chip must meet at the block's pins, with the driver and
load given there.
The block is timed with a minimum external delay of 0 on all ports.

5 Scan
======

The block has full mux-D scan in the eight chains of the specification, section
8.5, which also gives the clock of each chain. Chain i runs from ``scan_in[i]``
to ``scan_out[i]``. The chip connects the ports as follows:

* ``scan_en`` at the north centre, held at 0 in functional operation and at 1 in
  shift,
* ``scan_in[7:0]`` on the west edge, above the macro row,
* ``scan_out[7:0]`` on the east edge, beside the output registers.

In shift both clock ports must carry the same 100 MHz test clock in phase, and
the scan ports have the shift budgets of the interface specification, section 1.
A full load takes at most 1,000 shift cycles. The clock gates pass the clock while ``scan_en`` is 1. Capture
cycles are timed as functional mode. The chain list written by the scan stitch
names the flops of each chain in shift order. The SRAM macros are not on the
chains, and the block has no memory self-test. The table can be checked from
AXI4-Lite with indirect reads and error injection.

6 Power and IR drop
===================

The block is supplied on M9 at the bumps described in the specification, section
11, and its M8 and M9 layers carry power only. The static drop inside the block,
from those bumps to the cells and macros, is held to the specification's limit on
each rail. The drop of the chip's grid and package up to the bumps adds to it, so
the chip's IR budget at this block must keep the block's limit as a separate
share. The macro power used in the block's IR run
comes from the kit's Liberty and is an estimate.

7 Hand-off views
================

The views handed to chip integration are listed below. ``make handoff`` builds
all of them from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - View
     - Content
     - Built by
   * - GDS
     - final layout of the block with the macro layouts merged
     - ``make handoff``
   * - LEF
     - abstract of the block with pins and routing blockages
     - ``make handoff``
   * - Liberty
     - timing model of the block at SS and FF
     - ``make handoff``
   * - Netlist
     - final Verilog netlist with the scan chains
     - ``make handoff``
   * - SPEF
     - extracted parasitics of the routed block
     - ``make handoff``
   * - SDC
     - constraints of modes func and shift
     - ``make handoff``
   * - Pin order
     - the team's pin order file, one line per pin or bus with edge and order
     - ``make handoff``
   * - Kit set-up script
     - builds the platform view without the withdrawn ``fakeram7_256x256``
     - ``make handoff``
   * - Macro placement
     - location and orientation of the nine macros
     - ``make handoff``

The chip must use the kit set-up script to build its platform view, so that no
view of the withdrawn shape can be reached from the chip's build either.
