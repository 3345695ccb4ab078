First clock trees
=================

The first tree hung each SRAM clock pin on the nearest register leaf of ``clk``
after the tree builder had run without them, as planned. Hold repair then stopped
with the resizer's buffer limit::

    [INFO RSZ-0032] Inserted 7406 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    worst hold  u_tunnel.u_sram.u_macro/wd_in[17]   -80.9 ps

The nearest leaf drivers stood 34 to 60 um from the SRAM clock pins, behind the
macro row, and the stub clocked the SRAMs at 352 to 390 ps at SS while the
registers sat between 220 and 300 ps. The ``axi_clk`` registers, on a tree of
340 sinks, sat at 160 to 200 ps, so the AXI-side write data reached the tunnel
macro almost 90 ps before its clock at FF. The leaf choice also took gated leaves
(a way's read clock, the AXI register file's clock), which stop with their gate.

The post-tree hook was changed in three ways. Each SRAM clock pin now gets a
buffer of its own beside the pin, fed one level above the nearest ungated
register leaf. The ``axi_clk`` root gets buffers until the mean arrival of its
registers reaches that of ``clk`` (six buffers). The tree builder runs with
obstruction-aware buffering, level balancing and clusters of 30 sinks within
60 um. Feeding the SRAM buffers from higher still, as tried in between, put three
stubs on the root net and left the west-edge input registers 90 ps late.

Before repair, the hold misses of the intermediate tree fell into four classes.

=========================================  =========  ============
Endpoint class                             Endpoints  Sum of slack
=========================================  =========  ============
Scan input of the next flop in a chain     1,034      -33.7 ns
Register to register                       761        -23.4 ns
From input ports                           291        -13.3 ns
SRAM write data                            119        -1.0 ns
=========================================  =========  ============

The figures of each tree after its repair are given below. Timing is at the hook's
end, with placement parasitics, and the clock figures come from
``tests/targets/check_targets.py`` at stage cts.

====================================  ===============  =================  ==============
Figure                                SRAMs on leaves  SRAMs higher up    Final hook
====================================  ===============  =================  ==============
Hold buffers                          7,406 (limit)    10,854             11,736
Setup WNS, hold WNS (ps)              not reached      +0.3, +19.9        +1.3, +19.6
``clk`` skew at SS, FF (ps)           not measured     128.5, 95.5        81.9, 64.3
``axi_clk`` skew at SS, FF (ps)       not measured     11.3, 9.3          12.8, 9.8
``axi_clk`` minus ``clk`` at SS, FF   about -90 ps     +21.8, +16.6       +16.9, +14.5
Utilization after the tree            not reached      57.8%              56.6%
====================================  ===============  =================  ==============

Most hold buffers serve the 20 ps hold margin on direct flop-to-flop paths, the
scan chains above all, where the clock-to-output at FF is barely more than the
hold requirement, uncertainty and margin. They bring the cell count to about
49,000 and the utilization to 56.6%. Lowering the margin would save buffers at
the risk of hold misses after extraction, and has not been tried. The balance of
``axi_clk`` to ``clk`` at FF (+14.5 ps against a limit of 17 ps) has little room.
