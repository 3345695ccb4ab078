First placements
================

The trial netlist at WINDOW_DEPTH 8 mapped to 27,449 cells at the slow corner and
placed at 53% utilization with a worst setup slack of -14.4 ps. Depth 12 mapped
to 31,252 cells, the count nearest the 50,000-cell estimate within the accepted
range of 4 to 12, so depth 12 was chosen. Its placement reached -48.2 ps and a
TNS of -1,478 ps.

The worst depth-12 path ran from ``u_clear.active_seed1[4]`` to
``u_bank_port.address1[5]`` through 20 XNOR stages::

    u_clear.active_seed1[4]/QN   67.90
    ... 20 x XNOR2 ...          909.49
    u_bank_port.address1[5]/D   981.85   slack -48.24 (VIOLATED)

Synthesis without ABC keeps the bit-serial CRC loop as an XOR chain (27 levels),
and the SEC-DED syndrome as a chain of 70. Both were rewritten as parities of
masks found at elaboration (7 and 15 levels), equal to the serial forms on
20,000 random words each. The next placement reached -0.4 ps of setup slack and
-0.4 ps of TNS, with -10.8 ps of hold before the clock tree and hold repair.

The database at depth 12 passed the floorplan and scan check (47 items) and the
early sign-off run (lock, placement, exceptions, constrained, sdc). The layout
picture was not written, because the GUI's image export failed offscreen.
