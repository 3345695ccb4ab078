Release 1.1, the error-log ECO: first run
=========================================

Release 1.1 adds the error log ``ERR_LOG`` (the interface specification,
section 5.2) to release 1.0's signed-off layout as a functional ECO. Every
placed cell of release 1.0 stays where it is, except the gates that the patch
replaces. The RTL change is eco/rtl.patch and the bench and model change
eco/bench.patch, both applied by ``make patch-sources`` to a copy in
build/patch/src, so release 1.0 still builds from the same checkout. The runs
below were made on 8 threads from one checkout, with the start taken from a
fresh clone of commit cf14f1f (``START_FLOW`` below).

This first run of the ECO flow was made on the first RTL of the log, which the
testbench then failed: its row registers were one stage short, so the log named
the row of the next slot (design review, row B-2). The layout below is therefore
not release 1.1. The flow, the start and the timing figures carry over, and the
fixed RTL has been patched but not yet routed (section "Fixed RTL").

Start
-----

The start is release 1.0's layout, built again by ``make signoff THREADS=8`` in
a fresh clone of cf14f1f with an empty build folder (134 min 50 s). Its
sign-off run ended with every check passed except ``record``, because the
figures of runs/signoff.csv at cf14f1f are those of an earlier layout; the
release 1.0 record was renewed at a later commit. Against the record of release
1.0 (runs/signoff.csv of this commit), every figure matches at the rounding of
the record::

    figure                     record 1.0     rebuilt start
    cell_area_um2              5677.01        5677.0146
    core_area_um2              32554.6        32554.5885
    die_area_um2               34146.2        34146.19962
    wire_length_um             352189         352189.191
    setup_slack_ns             0.00603        0.00603
    hold_slack_ns              0.001961       0.001961
    power_mw                   40.045         40.044971912851416
    synth_cells                31251          31251
    timed_endpoints            30426          30426
    bench_lookup_rate_mlps     900            900.0

The rebuilt eco.odb is byte for byte the database of the release 1.0 build
(sha256 7145483cb88ab306...). The GDS checksum does not match (63ebce6a... in
place of fe205663...), but its size is the listed 60,280,922 bytes, and
eco/gds_compare.py finds the two streams equal record by record except for the
dates in their 145 BGNLIB and BGNSTR records.

Patch
-----

``make patch-synth`` synthesizes the changed RTL with release 1.0's script and
settings (32,404 cells against 31,260). eco/patch_cells.py then compares the
two netlists. Synthesis mapped unchanged logic differently across the whole
block, so 4,987 register and macro inputs have a cone of another structure.
Eight rounds of random simulation on shared boundary values (65,536 patterns
each) found 18 of them with other values, the read data, read response and
write response registers of the AXI side, and 16 of those read a new register.
The other 4,969 keep release 1.0's gates. The patch report gives::

    added boundary cells 82
    restructured cones   4987, 18 differ in simulation (8 x 65536 patterns), 16 read a new register, 4969 kept
    changed inputs       18 on 18 existing cells
    gates reused         33 by structure, 35 by simulated value
    cells created        507 (82 flops, 425 gates)
    start cells removed  191
    nets to route        1125

The 82 new flops are SDFH scan flops on the clock leaf of the nearest start flop
of their clock, each stitched into its clock's chain after the nearest chain
flop (0.3 to 4.8 um away). The chain lengths are listed below.

=========  =====  =====  =====  =====  =====  =====  =====  =====
Chain      0      1      2      3      4      5      6      7
=========  =====  =====  =====  =====  =====  =====  =====  =====
Release    939    939    939    939    939    939    936    341
1.0
Release    970    948    947    939    942    949    956    342
1.1
=========  =====  =====  =====  =====  =====  =====  =====  =====

The new cells were placed in free sites by detailed placement with every start
cell locked. eco/route.tcl cleared the wires of the changed nets and of 47 nets
split on their own pins, gave guides to the 981 nets without wires, and routed
them to 0 violations and 0 antenna nets in 41 minutes. The incremental mode of
the global router was not used: it needs the guides of the session that routed
the block, which a database read from disk does not hold.

Timing round
------------

The round (eco/timing.tcl) reads sign-off's SPEFs of the routed patch and times
each corner in an OpenROAD session of its own, the SPEF read ahead of the SDC as
sign-off does. On release 1.0's signed-off block, sessions of one corner read
exactly sign-off's figures, while one session with both corners, as release
1.0's round ran it, read hold on the lookup descriptor inputs 9.7 ps better at
FF. The worst FF hold path lkup_desc[76] to u_hash.descriptor[76] reads::

    sign-off                                    +2.0 ps
    own session per corner, SPEF first          +2.0 ps
    own session per corner, SDC first           +4.2 ps
    both corners in one session, SDC first      +11.7 ps (release 1.0's round)
    both corners in one session, SPEF first     +0.8 ps

The data path and the capture clock are equal in every case. The difference is
the reference register that the SDC's input delay takes its mean arrival from,
which depends on the corners loaded and on whether the SPEF is there. The
sessions of the round on the patch are listed below (ps, margins 5 ps setup and
10 ps hold).

==  ===================================  ==========  ==========  ===========
#   Session                              Corner      Setup WNS   Hold WNS
==  ===================================  ==========  ==========  ===========
1   input                                SS          -3.0        -7.2
2   input                                FF          +215.6      -17.6
3   slew and setup repair                SS          +7.3        -7.2
4   hold repair                          FF          +215.6      +10.0
5   setup check                          SS          +7.3        +10.5
6   hold check                           FF          +215.6      +8.4
7   result, fresh extraction             SS          +7.0        +10.3
8   result, fresh extraction             FF          +217.0      +8.6
==  ===================================  ==========  ==========  ===========

The hold misses at the input were the new scan hops and the new loads of the
row registers. The one setup miss was u_pipe.index_e5[1] to a window entry's
clock gate enable. The round added 187 cells, resized 2 and moved none, and
rerouted 332 nets in 37 minutes. The patched layout holds 34,757 standard cells
of 5,745.6 um2 without taps, fill and decap, against 34,254 and 5,676.9 um2 for
release 1.0 counted in the same way.

Sign-off
--------

``make patch-signoff RECORD=--record`` ran the sign-off of
signoff/atikokan_cat_eco.toml on the timing round's result. It was stopped after
56 minutes, once the bench had failed, with these checks done::

    PASS  placement, grid, size, structure, design, parasitics, electrical,
          slack, corners, lvs, crossings, exceptions, constrained, clocks, sdc,
          rtl, macros
    PASS  frozen       6 of 6 items passed
          note: placement: frozen.except allows 191 changes
          note: clock_tree: frozen.except allows 82 changes
    FAIL  bench        10 of 16 items passed
    ERROR coverage     1 of 2 items passed (test=core_reset fails)

Equivalence, routing, power, drop, DRC, gate simulation and mutants had not
ended and gave no verdict. The worst slack of each mode and corner, from the
timing reports of that run, is listed below (ps).

======  ======  ==========  ========
Mode    Corner  Setup       Hold
======  ======  ==========  ========
func    SS      +7.0        +10.3
func    TT      +155.5      +12.5
func    FF      +217.0      +8.6
shift   SS      +5,753.3    +10.3
shift   TT      +5,820.7    +12.5
shift   FF      +5,858.6    +8.6
======  ======  ==========  ========

Hold at FF is +8.6 ps against release 1.0's +2.0 ps, because the round's FF
session repaired the lookup descriptor inputs with the delays that sign-off
reads.

An earlier sign-off run of the patch before routing (``--only equiv``, 36
minutes) left 710 registers and 24 SRAM write-data inputs undecided at ABC's
conflict limit and disproved none. All lie in CRC and SEC-DED parity trees,
which the resynthesis restructured while the layout keeps release 1.0's gates.
eco/check_points.py stands in for them. It found every undecided cone equal to
its cone in release 1.0's signed-off netlist (734 of 734), and eco/rtl_equiv.py
proved the 2,022 bits of the points' RTL wires equal between the two RTL
versions with yosys (equiv_simple, 2 min 42 s). The check failed, as it should,
on a netlist with one gate of such a cone changed and on a log without one
proof. The pending row of the configuration records this.

Fixed RTL
---------

With the fourth row register, the patch of the fixed RTL gives::

    new netlist          build/patch/flow/synth.v (31482 cells)
    added boundary cells 98
    restructured cones   4831, 18 differ in simulation (8 x 65536 patterns), 16 read a new register, 4813 kept
    gates reused         34 by structure, 31 by simulated value
    cells created        524 (98 flops, 426 gates)
    start cells removed  195
    chain lengths        0: 971, 1: 962, 2: 948, 3: 939, 4: 942, 5: 949, 6: 956, 7: 342
    nets to route        1157

The frozen table of the configuration is generated from this patch. Its
routing, timing round and sign-off have not been run.

Open and estimated
------------------

* The patch of the fixed RTL is not routed, timed or signed off, so release
  1.1 has no signed-off layout and no hand-off views yet.
* equiv leaves the parity-tree points undecided (pending row, eco/check_points.py
  stands in). The stand-in rests on release 1.0's equivalence proof of its own
  layout.
* The removed gates are named one by one in the frozen table (195 for the
  fixed RTL), because the resynthesized read multiplexer shares few gates with
  release 1.0's.
* Release 1.0's open items stand, except the two-corner session of the timing
  round, which the per-corner round replaces.

.. image:: pictures/patch-small.png

The picture shows the patched layout. Of the 507 cells of the patch, 337 lie in
the north band above y = 110 um and the rest lower in the channels, all between
x = 83 and 180 um. They are too few to stand out at this scale.
