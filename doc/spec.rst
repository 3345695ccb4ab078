==========================
Atikokan-CAT Specification
==========================

1 Design
========

Atikokan-CAT is the wireless client association table of the converged access
switch. The header parser on the west edge presents one frame descriptor per core
cycle, and the block answers each one on the east edge 10 cycles later with the
client's role, egress VLAN, policy index and tunnel descriptor. Roam updates
arrive on a separate command stream and are applied in the cycles that carry no
lookup. The block is one flat level, ``atikokan_cat``, built on ASAP7 with nine
SRAM macros.

The table holds 2,048 entries in two banks of 256 rows with four ways each. A CRC
of the client key selects one row in each bank, so a lookup compares eight
candidate entries. A pending-update window forwards updates that have been decided
but not yet written. A frame in flight during a roam therefore leaves with the new
role and tunnel, and no lookup sees a partly written entry. An AXI4-Lite port
carries the hash seeds, the counters, indirect access to the table and the tunnel
descriptors, and error injection.

The main figures of the block are listed below.

=====================  ========================================================
Item                   Value
=====================  ========================================================
Core clock             ``clk``, 1.0 GHz
AXI4-Lite clock        ``axi_clk``, 500 MHz, edge-aligned with ``clk``
Lookup rate            one per cycle, never stalled
Latency                10 cycles, west-pin capture to east-pin result
Client table           2,048 entries of 120 data bits and 8 check bits
Tunnel table           256 descriptors of 64 bits
Update cost            two idle slots (one read, one write)
Macros                 eight ``fakeram_256x128``, one ``fakeram_256x64``
Size                   about 50,000 placed cells (estimate of the requirements)
Outline                width to height 1.6:1 at 53% utilization
=====================  ========================================================

The 600 Gb/s port group needs 893 M lookups/s at minimum frame size. At 1.0 GHz
this fills 89.3% of the slots and leaves 107 M idle slots per second for updates,
indirect accesses and clears. An update takes two idle slots, so about 53 M
updates/s can be applied while lookups run at full rate. A command that changes
nothing takes one slot.

The block is kept flat because a partition boundary would cut the west-to-east
datapath at each pipeline stage.

2 Memories
==========

2.1 Rebank
----------

The original arrangement used four ``fakeram7_256x256`` macros with two ways per
row. The memory release withdrew that shape, and each way is now one
``fakeram_256x128``. Its 256 rows match the bucket depth, and one 128-bit word
holds a whole entry with its check bits. A lookup therefore reads the eight way
macros in parallel, and an update writes one word of one macro. The other
single-port shapes of the release are narrower or shallower and would need more
than nine macros, and the 2,048-row shape would need several reads per lookup.
The tunnel table stays on one ``fakeram_256x64``.

The nine macro instances are listed below.

=====================================  ===================  ===============  ======================
Instance                               Macro                Size (um)        Contents
=====================================  ===================  ===============  ======================
``u_table.u_bank0_way0`` .. ``way3``   ``fakeram_256x128``  16.72 x 84.00    bank 0, one way each
``u_table.u_bank1_way0`` .. ``way3``   ``fakeram_256x128``  16.72 x 84.00    bank 1, one way each
``u_tunnel.u_sram``                    ``fakeram_256x64``   16.72 x 42.00    256 tunnel descriptors
=====================================  ===================  ===============  ======================

The macro area is 11,938 um2. Each macro is instantiated through a wrapper
(``cat_sram_256x128``, ``cat_sram_256x64``).

2.2 Withdrawn shape
-------------------

The kit set-up script ``kit/setup_kit.py`` builds the platform view of the flow
under ``build/kit/asap7`` as links to the installed ASAP7 platform. It leaves out
all views of ``fakeram7_256x256`` (LEF, Liberty, GDS and Verilog), and the flow
reads only this view, so nothing in the build can bind to the withdrawn shape.
The check ``tests/check_withdrawn.py`` fails if any path that the build reads
names it.

2.3 Macro views and models
--------------------------

The macros have a typical view only (0.7 V, 25 C), so all macro timing and power
figures in this specification are estimates, and timing derates the macros by
10%. Clock to read data is 218 ps (240 ps derated), and each input needs 50 ps of
setup and 50 ps of hold. All signal pins lie on M4 along one 84 um edge. In R0 the
read data occupies the lowest 37 um, the write data lies above it, and address,
enables and clock occupy the top 6 um. The supply pins are M4 stripes across the
whole macro.

The kit's Verilog model ORs each write into the old word and returns X while the
enable is low. The project's own overwriting models
(``tests/models/fakeram_256x128.sv``, ``tests/models/fakeram_256x64.sv``) carry the
kit's module and port names and are used in all simulations (Verilator, Icarus and
the scan shift run). The sign-off configuration names them as the macro models.
On an edge with ``ce_in`` high the model writes ``wd_in`` when ``we_in`` is high
and returns the old word. Without ``ce_in`` it returns X, and the design does not use
read data outside the cycle after a read.

3 Data formats
==============

3.1 Descriptor
--------------

The 96-bit descriptor on ``lkup_desc`` has the fields listed below. The key is
``lkup_desc[59:0]``, that is ``{VLAN, MAC}``.

========  ====================================================================
Bits      Field
========  ====================================================================
[47:0]    client MAC address
[59:48]   client VLAN
[75:60]   ingress port (logical port number)
[95:76]   frame tag, returned unchanged in the result
========  ====================================================================

3.2 Table entry
---------------

An entry has 120 data bits with the fields listed below. The stored word is
``{check[7:0], data[119:0]}`` (section 3.3).

==========  ====================================================================
Bits        Field
==========  ====================================================================
[47:0]      key, client MAC address
[59:48]     key, client VLAN
[61:60]     role: 0 empty, 1 local, 2 anchor, 3 foreign
[69:62]     tunnel index
[81:70]     egress VLAN
[97:82]     home port
[107:98]    policy index
[119:108]   age (remaining lifetime, counted down by age commands)
==========  ====================================================================

The home port takes 16 of the 38 bits above the egress VLAN, beside the policy
index and the age. It gives the ingress port of the descriptor a use. A hit whose
home port differs from the frame's ingress port raises the port-mismatch flag of
the result, so the forwarding stage can see a client that appears on another port
before its roam update has arrived.

3.3 Check bits
--------------

Each stored word is protected by a Hamming (128,120) SEC-DED code. Bits [126:120]
hold the check bits ``c[6:0]`` and bit 127 holds the overall parity ``p``. The
code is defined on positions 1 to 127. Check bit ``c[j]`` sits at position 2^j,
and data bit i takes the i-th position, in ascending order, that is not a power of
two. The placement is summarized below.

=============  ==============
Data bits      Positions
=============  ==============
0              3
1 to 3         5 to 7
4 to 10        9 to 15
11 to 25       17 to 31
26 to 56       33 to 63
57 to 119      65 to 127
=============  ==============

Check bit ``c[j]`` makes the XOR of all positions whose number has bit j set equal
to zero, and ``p`` makes the XOR of all 128 stored bits zero. An all-zero data word
encodes to all-zero check bits.

The decoder forms the syndrome ``s[6:0]``, which is the XOR of the position numbers
of all positions holding a 1 (check positions included), and ``q``, the XOR of all
128 stored bits. Its outcomes are listed below.

=============  =====  ==========================================================
s              q      Outcome
=============  =====  ==========================================================
0              0      clean
any            1      single error, corrected: in ``p`` when s is 0, in a check
                      bit when s is a power of two, otherwise in the data bit at
                      position s
not 0          0      double error, uncorrectable
=============  =====  ==========================================================

The encoder is checked against the vectors below, given as the check byte
``{p, c[6:0]}`` for a data word.

======================================  ===========
Data [119:0]                            Check byte
======================================  ===========
0                                       0x00
0x1                                     0x83
bit 119 alone                           0x7F
all ones                                0xFF
======================================  ===========

3.4 Result
----------

Each lookup produces one result on ``res_data`` with ``res_valid``. Its fields
are listed below. On a miss the descriptor, VLAN, policy, role, hit and mismatch
fields are 0, and ``res_data`` is 0 whenever ``res_valid`` is 0.

==========  ======================================================================
Bits        Field
==========  ======================================================================
[63:0]      tunnel descriptor of the entry's tunnel index
[75:64]     egress VLAN
[85:76]     policy index
[87:86]     role
[88]        hit
[89]        port mismatch: hit, and home port differs from the ingress port
[90]        corrected: one or more of the eight words read had a single error
[91]        uncorrectable: one or more of the eight words read had a double error
[111:92]    frame tag, ``lkup_desc[95:76]``
==========  ======================================================================

A hit carries its tunnel descriptor whatever its role. The error flags describe the
eight words read from memory, also when the entry was forwarded from the window.

3.5 Command
-----------

A command on ``cmd_data`` has the fields listed below. Fields that an opcode does
not use are ignored.

============  =============================================================================
Bits          Field
============  =============================================================================
[119:0]       entry image, in the entry layout (key, role, tunnel, VLAN, home port, policy, age)
[122:120]     opcode: 1 insert, 2 re-role, 3 delete, 4 age, 5 clear location, 0, 6 and 7 invalid
[123]         bank of the named location (age, clear location)
[131:124]     row of the named location (age, clear location)
[133:132]     way of the named location (age, clear location)
[143:134]     sequence number, reported with the outcome when the command completes
============  =============================================================================

An insert uses the whole image. A re-role uses the key, role, tunnel index and home
port, a delete uses the key, and an age command uses the age field as its step.

3.6 Hashes
----------

Row b (b = 0, 1) is a CRC-8 of the 60-bit key with the seed of bank b as initial
value, no reflection and no final XOR. Key bit 59 is taken first. In each step the
feedback bit is the XOR of ``crc[7]`` and the key bit, the CRC shifts left by one,
and the polynomial is XORed in when the feedback bit is 1. The polynomials are
listed below.

======  ===========  ===========================  ===============
Bank    Polynomial   Generator                    Seed register
======  ===========  ===========================  ===============
0       0x07         x^8 + x^2 + x + 1            ``SEED0``
1       0x1D         x^8 + x^4 + x^3 + x^2 + 1    ``SEED1``
======  ===========  ===========================  ===============

The core hashes with its active seeds, which it copies from ``SEED0`` and
``SEED1`` at the start of each table clear. A new seed therefore takes effect with
an empty table, and each stored entry stays in the rows that its key hashes to.
The update engine has a separate copy of the hash and hashes each command when it
is accepted, so it knows the rows before it asks for a slot. The vectors below are
for the reset seeds (0x5A and 0xA5) unless stated.

===================  ==============  =======  =======
Key [59:0]           Seeds           Row 0    Row 1
===================  ==============  =======  =======
0x000000000000000    reset           0x74     0x1B
0x00A020000000001    reset           0x72     0xE2
0xFFFFFFFFFFFFFFF    reset           0x99     0x67
0x00A020000000001    both 0x00       0x06     0xF9
===================  ==============  =======  =======

4 Pipeline and updates
======================

4.1 Lookup pipeline
-------------------

A lookup captured at edge E0 leaves in the output register at E10, and the latency
is the same for all lookups. The register written at each edge and the place where
it stands are listed below.

=====  ======================================================================  ======================
Edge   Register                                                                Place
=====  ======================================================================  ======================
E0     ``lkup_valid``, ``lkup_desc``                                           west edge
E1     slot owner, bank-0 and bank-1 rows, key                                 north-west
E2     row address, enables and write word of the eight way macros             macro pins
E3     read word of each way, 8 x 128 bits                                     channels
E4     corrected word and error flags of each way                              channels
E5     hit and empty flags, channel pre-select, window key-match vector        channel tops, window
E6     selected entry after forwarding; error-log stage                        north band, centre
E7     tunnel index, sampled by the tunnel macro                               north-east
E8     tunnel descriptor                                                       north-east
E9     assembled result                                                        east strip
E10    ``res_valid``, ``res_data``                                             east edge
=====  ======================================================================  ======================

The slot owner registered at E1 is one of: lookup, engine read, engine write,
indirect table read, clear, or idle.

The error log (section 6) has stages of its own beside the pipeline: the two row
addresses follow the slot from E2 to E5, the error flags of the eight ways at E5
are reduced to one candidate in the log stage at E6, and the log register is
written at E7. None of them feeds a pipeline register.

4.2 Match, select and forwarding
--------------------------------

A way hits when its word is not uncorrectable, its role is not empty and its key
equals the lookup key. The first hit in the order bank 0 ways 0 to 3, then bank 1
ways 0 to 3, is selected. The engine does not insert a key that is already
present, so at most one readable way holds a given key.

Each channel serves a facing pair of ways. At E5 it passes on the hit, empty and
error flags of both ways and the 60 non-key data bits of its pre-selected way. For
an engine or indirect read it passes on the full 120-bit corrected word of the
addressed way instead (the way that holds the key, or the named way), because the
engine rewrites whole entries and the indirect read returns the key.

Each valid window entry holds one location (bank, row, way), its 120-bit data word
and a forward flag. The newest valid entry whose forward flag is set and whose key
equals the lookup key replaces the memory result, and role 0 in that entry makes
the lookup a miss. The lookup key is compared with the entries already present
between E4 and E5, and only the entry committed at the lookup's E5 is compared
between E5 and E6.

The forward flag is set for every update that changes an entry, except a clear
location whose old word was not valid (role 0 or uncorrectable). Such a clear is
still written but is never forwarded. An empty way keeps the key of its last
delete or expiry, and a forwarded clear of it would make lookups of that key miss
while a valid copy sits in another way of the bucket, until the clear retires.

4.3 Slots and arbitration
-------------------------

Slot t is named by the edge t at which E0 captures. It is idle when ``lkup_valid``
was sampled 0 at edge t, no table clear is running and the core is not in reset.
The owner of an idle slot t is the first of the following:

1. Write. The oldest update, by read slot, that changes an entry, that has not
   been written and whose read slot s satisfies s + 5 <= t. At t = s + 5 the
   decision is taken in the same cycle from the E5 registers.
2. Indirect table read. A pending AXI table read, unless blocked by the row rule,
   or unless the last read slot went to an indirect table read and an engine read
   (item 3) can take this slot.
3. Engine read. The oldest accepted command that has not been read, unless blocked
   by the row rule. A command accepted at edge a can be read in slot a + 1 or later.
   Commands with an invalid opcode or role are read too, at the hashed rows of
   their key field, and complete as invalid whatever the words hold. Their eight
   words pass their errors to the counters and ``ERR_LOG`` like any engine read.
4. Nothing.

One register of the engine records whether the last read slot went to an indirect
table read. An indirect table read slot sets it, and an engine read slot or a core
reset clears it. Write, clear and empty slots leave it unchanged. An indirect table read therefore gives
way to a waiting engine read at most once before it is issued, and a stream of AXI
table reads cannot hold commands off while idle slots are scarce.

A read with rows (r0, r1) is blocked in slot t by any earlier update V whose
bank-0 row equals r0 or whose bank-1 row equals r1 and that is still unwritten at
t. V is unwritten while t <= V.s + 5, and after that while V changes an entry and
has not been written in a slot before t. An age, a clear location and an indirect
table read use their named row as both r0 and r1. The rule keeps each
read-modify-write on current memory data, so the engine needs no forwarding. Reads
are issued in acceptance order, and a blocked command holds back the commands
behind it.

4.4 Update timing
-----------------

An update is placed in time by its acceptance edge a, its read slot s and its write
slot s_w. Each step is listed below.

==================  ==========================  ==================================================
Step                Edge                        Action
==================  ==========================  ==================================================
Acceptance          a                           ``cmd_valid`` and ``cmd_ready`` sampled 1, one
                                                window entry reserved, rows hashed
Read                slot s >= a + 1             engine rows and key replace the lookup at E1
Decision            between s + 5 and s + 6     from the flags and the addressed word at E5
Commit              s + 6                       new data word and location enter the window,
                                                outcome reported
Release, no change  s + 6                       window entry released
Write               slot s_w >= s + 5           word sampled by the way macro at s_w + 2
Retirement          s_w + 5                     window entry released
==================  ==========================  ==================================================

Commit at s + 6 is the effect point of the update. All lookups captured at s + 1
or later see the update, from the window or from memory, and no lookup captured at
s - 1 or earlier sees it. No lookup is captured in slot s. Commands take effect in
acceptance order.

The check bits are encoded on the write path between commit and write, and an
armed error injection is applied there as well, so the window always holds the
clean word. The entry is retired at s_w + 5 because the last lookup that reads the
macros before the write (captured at s_w - 1) makes its window compare in the cycle
before s_w + 4 and takes the forwarded word in the cycle before s_w + 5.

The window depth is the parameter ``WINDOW_DEPTH`` of ``atikokan_cat`` (default 12,
allowed 4 to 12). An entry is held from acceptance to release, so the depth is the
number of commands in flight. With idle slots back to back an update lives about
10 cycles (read at a + 1, write at s + 5, release at s_w + 5), and eight entries
keep a burst of idle slots fully used.

4.5 Tunnel stage
----------------

A lookup reads the tunnel macro at its E7 with the tunnel index of the selected
entry. An indirect tunnel read or write takes the first cycle whose tunnel stage
carries no lookup, that is the E7 of a slot without a lookup capture, and waits
until any requested or running clear has ended. A lookup whose tunnel read follows
that cycle sees the new descriptor, and one whose tunnel read precedes it sees the
old one.

5 Commands
==========

Each command is decided from the two rows it reads at its read slot, with the match
rule of section 4.2 applied to the memory words. The effect and the outcome of each
case are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 40 16

   * - Command
     - Case
     - Effect
     - Outcome
   * - insert
     - key present
     - the hit location is overwritten with the command's data
     - refreshed
   * - insert
     - key absent
     - written to the first empty way (role 0 and not uncorrectable) in the order
       bank 0 ways 0 to 3, bank 1 ways 0 to 3
     - inserted
   * - insert
     - key absent, no empty way
     - none
     - table full
   * - re-role
     - key present
     - role, tunnel index and home port from the command, key, egress VLAN,
       policy index and age kept
     - re-roled
   * - re-role, delete
     - key absent
     - none
     - key absent
   * - delete
     - key present
     - role set to 0, all other fields kept
     - deleted
   * - age
     - location uncorrectable or role 0
     - none
     - location not valid
   * - age
     - age <= step
     - role and age set to 0, other fields kept
     - expired
   * - age
     - age > step
     - age reduced by the step
     - aged
   * - clear location
     - word correctable, role not 0
     - key kept, all other fields set to 0, forwarded from the window
     - cleared
   * - clear location
     - word correctable, role 0
     - key kept, all other fields set to 0, window entry not forwarded
     - cleared
   * - clear location
     - word uncorrectable
     - all-zero data written, window entry not forwarded
     - cleared
   * - any
     - opcode 0, 6 or 7, or an insert or re-role with role 0
     - none
     - invalid

A command that changes nothing releases its window entry at its commit edge
(section 4.4). The outcome codes are listed below. The outcome, with the sequence
number, is reported in ``CMD_STATUS`` and counted at commit (the interface
specification, sections 4 and 5).

=======  ======================  =====================
Code     Outcome                 Counted in
=======  ======================  =====================
0        inserted                ``CNT_CMD_APPLIED``
1        refreshed               ``CNT_CMD_APPLIED``
2        re-roled                ``CNT_CMD_APPLIED``
3        deleted                 ``CNT_CMD_APPLIED``
4        aged                    ``CNT_CMD_APPLIED``
5        expired                 ``CNT_CMD_APPLIED``
6        cleared                 ``CNT_CMD_APPLIED``
8        table full              ``CNT_CMD_UNCHANGED``
9        key absent              ``CNT_CMD_UNCHANGED``
10       location not valid      ``CNT_CMD_UNCHANGED``
11       invalid                 ``CNT_CMD_UNCHANGED``
=======  ======================  =====================

6 Error handling
================

Each word read by a lookup, an engine read or an indirect read passes the decoder
of its way at E4. A single error is corrected, the corrected word is used, and the
read slot is counted once in ``CNT_CORRECTED``. The stored word is not rewritten
and keeps its error until a command writes the location.

A double error makes the way uncorrectable. Such a way never hits and is not taken
as empty by an insert. The read slot is counted once in ``CNT_UNCORRECTABLE``, and
a lookup reports it in the uncorrectable flag of its result. An age command leaves
the word as it is and reports location not valid. A clear location writes an
all-zero data word and does not forward it from the window, because the damaged
key cannot be trusted and a forwarded word with key 0 would hide a real entry with
key 0. Lookups for any key miss at that location before and after the write.

Error injection flips one or two chosen bits of the next word that a command writes
to a way macro, after encoding (the interface specification, section 7). The window
keeps the clean word. Lookups captured before the write are forwarded the clean
entry, and lookups captured after it read the damaged word through the decoder. The
writes of a table clear are not flipped, and an armed injection stays armed
through a requested clear.

The error log ``ERR_LOG`` names one word in error, so that software can read it
back and rewrite it with a command without reading the whole table (the interface
specification, section 5.2). It sees the error flags of every way that a read slot
reads, the words that the counters count, with the slot's source (lookup, engine
read, indirect table read) and the two rows that the slot read. In the log stage
(E6) the eight ways are reduced to one candidate: uncorrectable before corrected,
then the lowest way index, where way index 4 x bank + way orders bank 0 before
bank 1. The stage also notes whether more than one way was in error. At E7 the log
takes the candidate if it is clear, or if it holds a corrected word and the
candidate is uncorrectable. Its overflow flag rises when the slot held a word in
error at another location than the one logged after the slot, or when an
uncorrectable word replaces a logged corrected word at another location. An
11-bit compare of bank, row and way decides the location. A clear toggle from the
AXI side, detected against a registered copy (section 8.2), empties the log at the
edge where it is seen, and the error of that edge is then logged as the first one.
The log, its stage and the row registers are reset by the core reset. The log
lives on ``clk`` and is read by the AXI read multiplexer like the counters.

7 Table clear
=============

A table clear writes the all-zero word to rows 0 to 255 of all eight way macros,
one row per cycle in consecutive slots, for 256 cycles. Lookups captured while it
runs are answered at the usual latency as misses with both error flags 0, and
memory is not read for them. The clear that follows a core reset also writes 0 to
the 256 tunnel rows. All lookups captured from the first edge after a core reset
until that clear has ended are misses with both error flags 0.

A clear requested over AXI (``CONTROL.CLEAR``) clears the bucket table only. The
core lowers ``cmd_ready``, lets the accepted commands drain until all window
entries have been released, copies the seeds and then runs the clear.
``cmd_ready`` rises at edge f + 256, where slot f writes the first row of the
clear, or of the last clear when further clears were requested meanwhile. An
indirect access requested while a clear is requested or running waits until no
clear is requested or running, so a tunnel write that has been acknowledged is not
erased by it.

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

``clk`` is the 1.0 GHz core clock. ``axi_clk`` is the 500 MHz AXI4-Lite clock from
the chip's divider, edge-aligned with ``clk``, so each of its rising edges falls on
a rising edge of ``clk``. No clock is asynchronous and the block contains no
synchronizer. Paths between the two clocks are ordinary timed paths with 1 ns of
setup, and the sign-off configuration lists the pair as related clocks. The
``axi_clk`` tree is balanced to the insertion delay of the ``clk`` tree at the
registers that cross. After the trees are built, buffers are added at the
``axi_clk`` root until the mean arrival at its registers reaches that of ``clk``.
Each SRAM clock pin is driven by a buffer of its own beside the pin, fed from the
``clk`` tree one level above the nearest ungated register leaf.

8.2 Crossing events
-------------------

Which ``clk`` edges carry an ``axi_clk`` edge is not known after reset. Each event
that crosses between the clocks is therefore a level toggle, detected on the
receiving side by comparison with a registered copy, and counts once in either
phase. The toggles are the indirect request, the indirect completion, the clear
request, the counter clear, the error-log clear and the injection arm. The sender holds the static
values that go with an event (address, write data, injection positions)
stable from before the toggle until the completion. The testbench runs with
``axi_clk`` rising on odd and on even ``clk`` edges.

8.3 Resets
----------

``rst_n`` resets the core and ``s_axi_aresetn`` resets the AXI side. Both are
synchronous and active low, and each is asserted and released on its own clock and
held as the integration notes, section 3, require. No flop has an asynchronous
reset, because no ASAP7 scan flop has one. The lookup valids and ``cmd_ready``
take ``rst_n`` directly, and the rest of each domain's logic is reset from its pin
registered once. A command taken at the edge where ``rst_n`` is first sampled low
(``cmd_ready`` is still 1 there) lands in live logic and is lost with the other accepted updates. Gating
``cmd_ready`` with the pin would leave about 20 ps between the 400 ps reset
arrival and the 550 ps output budget. The AXI ready outputs are ANDed with
``s_axi_aresetn`` at the output, which the 800 ps budgets allow with 370 ps to
spare, and are also held low by the registered AXI reset, so the first transfer
after an AXI reset is at the first ``axi_clk`` edge after edge R, at which the pin is
first sampled high.

Each reset acts on its domain alone. What each one drops and keeps is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Core reset (``rst_n``)
     - AXI reset (``s_axi_aresetn``)
   * - Lookups in flight
     - dropped, ``res_valid`` low
     - continue
   * - ``cmd_ready``
     - low, rises when the clear after release has ended
     - unaffected
   * - Accepted updates not yet written
     - lost
     - continue
   * - Engine and window
     - cleared
     - kept
   * - Client and tunnel tables
     - cleared after release (section 7)
     - kept
   * - Active seeds
     - copied at the start of the clear
     - kept
   * - Counters and ``CMD_STATUS``
     - restart from 0
     - kept
   * - Error log ``ERR_LOG``
     - cleared, and held clear until the reset ends
     - kept
   * - Armed injection
     - disarmed
     - disarmed
   * - AXI registers
     - kept
     - reset values
   * - AXI ready outputs
     - unaffected
     - low
   * - Indirect access in flight
     - ends with SLVERR
     - completes in the core once the core has started it, response dropped
   * - Event toggles and copies
     - cleared on both sides
     - cleared on both sides

Either reset clears all event toggles and their copies on both sides. The
receiving side's copy is reset by the sending side's registered reset, the same
register that resets the toggle, and a difference is not taken as an event while
that register is set, so a reset creates no crossing event. An indirect access
accepted while the core is in reset also ends with SLVERR, except one accepted at
the first ``axi_clk`` edge at or after R - 1, where R is the edge at which
``rst_n`` is first sampled high. That one is carried out after R and runs after
the clear. After an AXI reset the core finishes a running indirect access (a
tunnel write is still written) but does not signal its completion. The AXI side
accepts no write until the core has finished that access, because the next
``IND_CTRL`` write would replace the request fields that the core is still using.

8.4 Modes
---------

The block has two modes, listed below. Setup uncertainty is 30 ps and hold
uncertainty 8 ps in both.

=======  ==============  ==============  ===========
Mode     ``clk``         ``axi_clk``     ``scan_en``
=======  ==============  ==============  ===========
func     1,000 ps        2,000 ps        0
shift    10,000 ps       10,000 ps       1
=======  ==============  ==============  ===========

In shift both clock ports carry the same 100 MHz test clock in phase.

8.5 Scan
--------

Scan is full mux-D scan on SDFH flops in eight chains of at most 1,000 flops each.
Chains 0 to 6 hold ``clk`` flops and chain 7 holds the ``axi_clk`` flops, so no
chain mixes clocks. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The
RTL ties ``scan_out`` low and leaves ``scan_in`` unread. The flow swaps the flops
for their scan versions after floorplan and stitches the chains in placement order
after global placement, replacing the ties. Once the clock tree is built, each
chain keeps its flops and ports but is stitched again so that flops on one clock
leaf follow each other, which leaves one hop between leaves per leaf. A hop inside
a leaf sees only the leaf's own skew and needs no hold buffer (section 12.5). The
SRAM macros are not on the chains.

8.6 Clock gating
----------------

Clock gates are instances of ``cat_clock_gate``, a wrapper around
``ICGx1_ASAP7_75t_L`` whose test enable is ``scan_en``. They gate the read and
corrected-word registers of each way in slots without a read, each window entry,
the engine's registers, the AXI register file and the counter groups. Each gate
enable includes the reset of its domain, so the synchronous reset reaches all
gated flops.

9 Units and size
================

All units are at full size from the first synthesis. Size is counted as placed, as
sign-off counts placed cells (taps, fill and decap left out), so it includes hold,
clock tree and repair buffers. The estimates below are mapped ASAP7 cells with scan
flops and without those buffers.

======================================================  ===================================  ======  ======
Unit                                                    Module                               Flops   Cells
======================================================  ===================================  ======  ======
Input register and two CRC hashes (lookup, engine)      ``cat_hash``                         130     1,300
Descriptor pipeline (key to E6, port and tag to E10)    ``cat_lookup_pipe``                  700     800
Bank ports (row mux, enables, write word)               ``cat_bank_port``                    200     1,100
Read registers and SEC-DED correction, eight ways       ``cat_way``                          1,980   11,700
Eight-way match and select, full-word export            ``cat_match``, ``cat_select``        530     3,400
Pending-update window, 8 entries                        ``cat_window``                       1,150   3,000
Roam update engine with ECC encode                      ``cat_update_engine``                550     4,000
Tunnel descriptor read and result                       ``cat_tunnel``                       400     800
AXI4-Lite slave, registers, counters, indirect          ``cat_axi_regs``, ``cat_counters``   900     3,900
Total                                                                                        6,540   30,000
======================================================  ===================================  ======  ======

The macro inputs need about 3,000 to 5,000 hold buffers, and clock tree and repair
add about 3,500 cells, so the placed count should come near 40,000 against the
requirement's estimate of 50,000. A window entry adds about 370 cells, so the depth
moves the total by about 3,000 across its allowed range.

``WINDOW_DEPTH`` is set within 4 to 12 from the first synthesis and placement, at
the value that comes nearest to 50,000 placed cells. No logic is added to reach a
size. If the count is still off at the chosen depth, the planned size is corrected
in this specification.

The first synthesis mapped 27,449 cells at ``WINDOW_DEPTH`` 8 and 31,252 at 12
(run record "First placements"). Depth 12, the top of the range, comes nearest to
50,000 and was chosen. Placed at depth 12, the design has 31,083 standard cells
without taps. The clock trees and hold repair bring it to 44,184 standard cells
(run record "First clock trees"), of which 11,736 are hold buffers, more than
estimated above because the hold margin of 20 ps also binds the direct
flop-to-flop paths of the scan chains.

With the hold margin of section 12.5, the chains stitched by clock leaf (section
8.5) and the kit's delay cells in the tree's hold repair, the layout of the RTL
of commit d1c60d8 holds 1,563 hold cells in place of 11,743 (run record "Hold
buffers at their cause"). The netlist synthesizes to 31,251 cells and the
signed-off layout places 34,256 standard cells (run record "Closure of the
changed RTL"), 32% below the requirement's estimate of about 50,000. The macro
inputs take 22 of the hold cells, far fewer than the 3,000 to 5,000 buffers
estimated above. The window depth is already at the top of its range, and no logic
is added to reach a size, so the planned size of the block is corrected to
about 34,000 placed cells.

10 Floorplan
============

10.1 Outline
------------

Utilization is the area of standard cells, taps and macros over the core area, as
sign-off counts it, measured on the scan netlist at floorplan. The final figure is
recorded beside it. The core size follows from the cell and macro areas below.

=================================  ==============
Quantity                           Value
=================================  ==============
Cells and taps at floorplan        about 6,000 um2
Macros                             11,938 um2
Core at 53% utilization            about 33,850 um2
Core width at 1.6:1                about 233 um
Core height                        about 145 um
=================================  ==============

The outline is fixed at RTL freeze from the measured area. The RTL was frozen at
commit 98f96cc, and the outline of the frozen netlist at 53.02% utilization is
listed below. From freeze on, an RTL change needs a reason from a report, a review
or a failing test. One such change followed, for a failing bench step (design
review, row B-1) at commit d1c60d8. It adds one register to the AXI side and keeps
the outline.

=================================  ==========================
Quantity                           Frozen value
=================================  ==========================
Die                                233.766 x 146.070 um
Die area                           34,146 um2
Core                               229.662 x 141.750 um
Core origin                        (2.052, 2.160) um
Core area                          32,555 um2
=================================  ==========================

The figure below shows the arrangement.

::

                 north: cmd_* (west half)  clocks, resets, scan_en  s_axi_* (east half)
         +----------------------------------------------------------------------+
  lkup_* | input, hash,  | update engine, window, | select, forwarding, | tunnel |
 scan_in | row drivers   | command register       | AXI registers       | macro  |
         +------+----+------+------+----+------+-- .. --+------+----+-----------+
         | b0w0 | ch | b0w1 | b0w2 | ch | b0w3 | bank 1 | b1w3 | output     | res_*
         | R180 | 18 |  MX  | R180 |    |  MX  |  pairs |  MX  | registers  | scan_out
         +----------------------------------------------------------------------+
                 south: macro row flush with the south and west core edges

10.2 Macro row
--------------

The eight way macros form one row along the south edge, flush with the south and
west core edges, because two rows of 84 um macros do not fit a 145 um core. They
stand in four facing pairs. In each pair the west macro is R180 and the east macro
MX, so both pin edges face a shared 18 um channel and the read data lies at the top
of the channel, next to the north band. Pairs stand back to back 2 um apart. From
the west the pairs are bank 0 ways 0 and 1, bank 0 ways 2 and 3, bank 1 ways 0 and
1, and bank 1 ways 2 and 3. The row is 8 x 16.72 + 4 x 18 + 3 x 2 = 211.8 um wide,
which leaves a strip of about 21 um at the east end.

Each channel holds the read registers, the hold buffers of its macro inputs and the
SEC-DED correction of its two ways. These need about 500 um2 in 1,512 um2 of rows.
The key compare and pre-select stand at the north end of the channel or just above
it in the north band, wherever density stays below 60% after repair. About 70 bits
leave each channel in a lookup slot, and 120 bits of the addressed word with the
flags in an engine or indirect read slot.

10.3 North band and east strip
------------------------------

The north band is about 61 um tall and runs from west to east in the order of the
lookup: input registers and hash beside the west pins, the row drivers that feed
down the channels, the update engine and window under the command pins, and the
select and forwarding, with the AXI register file under its pins. The tunnel macro
stands in the north-east corner in R0 with its pins facing west towards the select.
The output registers fill the east strip beside the last pair, next to the
``res_*`` pins. Halos, keep-outs, pin sides and orientations are written in
``flow/floorplan.py``, which finds the macros by master and instance name.

10.4 Pins
---------

The pins are placed by edge from the pin order file ``flow/pins.cfg``. The counts
per edge are listed below.

=======  ====================================================================  =======
Edge     Ports                                                                 Pins
=======  ====================================================================  =======
west     ``lkup_valid``, ``lkup_desc``, ``scan_in`` (above the macro row)      105
east     ``res_valid``, ``res_data``, ``scan_out`` (beside the outputs)        121
north    ``cmd_*`` (west half), clocks, resets and ``scan_en`` (centre),       263
         ``s_axi_*`` (east half)
=======  ====================================================================  =======

11 Power grid
=============

The grid layers are listed below. Signals route on M2 to M7.

=============  ==============================================================
Layer          Use
=============  ==============================================================
M1, M2         standard-cell rails
M5, M6         straps, with M5 straps over the M4 supply pins of each macro
M7             straps
M8, M9         power mesh, no signals
=============  ==============================================================

The IR run feeds each rail at the chip's bumps, modelled as 16 um pads on a 50 um
pitch for each rail on M9. ``flow/floorplan.py`` writes the source points from the
die size. The static drop limit is 3% of the supply on each rail.

The requirements take each table macro at 2.5 mW and the tunnel macro at 1.5 mW.
The kit's Liberty gives each macro 1.345 pJ on each clock edge and 128.9 uW of
leakage, about 2.82 mW at 1.0 GHz, which is above both figures. Sign-off would add
a stated macro power to the Liberty power and count each macro twice, so no macro
power is stated (the design review, DR-10). The IR run uses the Liberty power alone, and a project script
confirms that each macro's power in the run is at least its required figure. The
macro power rests on the typical-only view and is an estimate.

12 Timing
=========

12.1 Corners and margins
------------------------

Setup and hold are signed off in both modes at the corners listed below, with
extracted parasitics.

=======  ================  ====================
Corner   Conditions        Checks
=======  ================  ====================
SS       0.63 V, 100 C     setup and hold
FF       0.77 V, 0 C       setup and hold
=======  ================  ====================

Timing derates are 5% early and late on cells and nets, and 10% on the SRAM
macros, whose figures are estimates (section 2.3). LVT cells are used first, and
SLVT cells are limited to 28% of the cells for the switch's leakage budget.

12.2 Port budgets
-----------------

The port budgets are listed with the ports in the interface specification, section
1. Each one leaves the rest of the period to the block, less 30 ps of uncertainty.
A lookup has about 570 ps from the west pins to its input register, and a result
about 520 ps from the east-strip register to its pin. The command stream has about
420 ps in each direction, which is why the command register and ``cmd_ready`` sit
directly under the command pins. The AXI4-Lite ports have about 1,170 ps in each
direction on ``axi_clk``.

12.3 Stage budget
-----------------

At SS a stage has about 810 ps for logic and wire, after 30 ps of uncertainty, 63
to 90 ps of SDFH clock to output, 25 ps of setup and 5% OCV. The estimates below
leave at least 350 ps in each stage for the wire across the macro row.

=====================  =======================================================  ==============
Stage                  Content                                                  Estimate (ps)
=====================  =======================================================  ==============
E0 to E1               two 60-bit CRCs with seeds, slot mux                     160
E1 to E2               rows to eight macros, up to 300 um of wire, hold         420
                       buffers, macro setup
E2 to E3               macro access (derated), 37 um                            260
E3 to E4               syndrome, decode, correction                             350
E4 to E5               60-bit compare, role check, pre-select, window compare   200
E5 to E6               up to 150 um to the select and the engine, 4:1 select,   250
                       forwarding
E6 to E7               tunnel index to the macro, macro setup                   110
E7 to E8               tunnel access                                            270
E8 to E9, E9 to E10    result assembly, wire to the east edge                   100 each
=====================  =======================================================  ==============

The macro pins need 50 ps of hold at all corners. On the finished block of
commit d1c60d8, 244 of the hold buffers (about 0.2 per macro input) served the
macro inputs, and on the signed-off layout 22 delay cells do (run record "Hold
buffers at their cause").

12.4 Clock tree targets
-----------------------

Skew is the spread of propagated arrival times over every register and macro
clock pin of one clock, without derates, at SS and at FF. It is held to 100 ps,
a tenth of the core period, which the stage budget's margin of at least 350 ps
covers. The register skew alone and the offset of the macro clock pins from the
mean register arrival are recorded beside it. Parasitics are estimated from placement at the clock tree stage and
extracted from the routing after it.

The ``axi_clk`` and ``clk`` trees share no buffer, so a crossing path sees the
difference of their insertion delays as skew. It is measured as the mean arrival
of ``axi_clk`` minus the mean arrival of ``clk`` over the registers that exchange
data between the clocks. One direction loses the difference from its setup,
which has 1 ns less 30 ps of uncertainty and short logic, so setup does not
bind. The other direction loses it from its hold margin, which for a direct path
between two SDFHx1 flops (20 ps clock slew, 1.44 fF load) is the derated clock
to output less the hold requirement and the 8 ps of hold uncertainty. The
difference is held within that margin, so that it adds no hold buffer to a
crossing path. The 5% derates apply to both insertion delays in full, because
no clock path is shared, and hold repair covers that part in any case. The
margins follow from the kit's Liberty (SEQ LVT, 220123) as listed below.

======  ======================  ================  ===========  ======
Corner  Clock to QN, derated    Hold requirement  Uncertainty  Margin
======  ======================  ================  ===========  ======
SS      59.2 ps                 3.4 ps            8 ps         47 ps
FF      31.0 ps                 5.6 ps            8 ps         17 ps
======  ======================  ================  ===========  ======

The targets that the project's own scripts hold are listed below. Each script
prints one line for each target and exits non-zero on a miss or on a figure that
it cannot measure.

=============================================  ============================  ================================
Figure                                         Limit                         Script
=============================================  ============================  ================================
SLVT cells as a share of standard cells        at most 28%                   ``tests/targets/check_targets.py``
Utilization at floorplan                       53% +/- 0.5 points            ``tests/targets/check_targets.py``
Die width to height                            1.6 +/- 0.01                  ``tests/targets/check_targets.py``
Die outline after floorplan                    unchanged                     ``tests/targets/check_targets.py``
Skew of ``clk`` and of ``axi_clk``, SS and FF  at most 100 ps                ``tests/targets/check_targets.py``
Insertion delay of each clock, SS and FF       recorded                      ``tests/targets/check_targets.py``
Mean ``axi_clk`` minus ``clk`` arrival at the  within 47 ps at SS and        ``tests/targets/check_targets.py``
crossing registers                             17 ps at FF
Power of each table macro in the IR run        at least 2.5 mW               ``tests/targets/check_macro_power.py``
Power of the tunnel macro in the IR run        at least 1.5 mW               ``tests/targets/check_macro_power.py``
Scan shift through chains 0 to 7               no bit lost or misplaced,     ``tests/scan/scan_shift.py``
                                               every scan flop in a chain
=============================================  ============================  ================================

The clock targets are held from the clock tree stage on.

12.5 Hold margin
----------------

The tree and route stages repair hold on estimated parasitics, with a margin
over the 8 ps of uncertainty. The margin covers the spread of the estimated
hold slack about sign-off's extracted slack. On the finished block of commit
d1c60d8, over the 7,511 endpoints whose hold slack at FF was under 30 ps, the
estimate on global routes differed from the extraction by +0.6 ps on average
with a standard deviation of 3.0 ps (run record "Parasitics of the flow against
sign-off"). Three deviations above the mean give a margin of 10 ps.

A direct hop between two SDFHx1 flops has 17 ps of hold slack at FF (section
12.4), so on one clock leaf it meets the margin without a buffer. The tail of the estimate beyond 10 ps
(88 of those endpoints, most of them on long wires with few neighbours, whose
capacitance the estimate overstates) is left to the ECO round, which repairs
hold on sign-off's own parasitics with a margin of 5 ps.

The tree stage may use the kit's delay cells (HB1xp67 to HB4xp67) for its hold
repair, which the platform's list of cells not to use otherwise excludes. The
macro inputs need 50 ps of hold at every corner, for which a delay cell gives
more delay per area than a buffer.

13 Protocol models
==================

The update protocol is model-checked with two Murphi models in ``model/``, which
``make model`` builds with Rumur and runs outside CI. ``cat_messages.m`` models the
messages between the command port, lookups, the window, the memory and the indirect
table read, and treats a message that a state does not expect as an error.
``cat_pipeline.m`` models the pipeline of section 4 cycle by cycle, with the window
entries, the stage registers that the protocol reads and the memory rows, and with
only the stalls and bypasses that section 4 states. Lookups, idle slots and
commands are chosen freely in each cycle.

Both models check four properties. Ownership requires that each row has at most
one update in flight between its read and its write. Data requires that each
lookup returns the value of the last update whose effect point precedes its
capture. Order requires that updates to one key take effect in acceptance order,
and freedom from deadlock requires that each accepted command completes while idle
slots keep coming.

The models run at the smallest size at which requests collide: two keys that share
a row and one key alone in another row, a window of two entries, buckets of two
ways instead of four, and a bounded number of commands. They leave out the hashes
(keys are given their rows directly), the SEC-DED code and error injection, the
tunnel table, the counters and AXI registers, resets and the table clear.

Both models pass with the rules of sections 4.2 and 4.3. A run of ``make model``
with Rumur 2025.02.02 on four threads gave the figures below. The run time is that
of the compiled checker and leaves out generation and compilation.

==================  ===============  ============  ========  ==============
Model               States explored  Rules fired   Run time  Result
==================  ===============  ============  ========  ==============
``cat_messages.m``  4,435,793        8,511,145     72 s      no error found
``cat_pipeline.m``  9,135,508        33,113,668    102 s     no error found
==================  ===============  ============  ========  ==============

The models found two faults in the earlier protocol. Each model was run again with
one of the two rules taken out, and each such run stopped at the check listed
below.

==================  =================================  ==========================================  ===============  ========
Model               Rule taken out                     Failed check                                States explored  Run time
==================  =================================  ==========================================  ===============  ========
``cat_messages.m``  clear forwards a valid word only   every lookup returns the last effective     32,699           < 1 s
                                                       update
``cat_pipeline.m``  clear forwards a valid word only   lookup returned a wrong entry               496,637          4 s
``cat_pipeline.m``  indirect read gives way            command starved of idle slots               2,828,306        25 s
==================  =================================  ==========================================  ===============  ========

The first fault breaks the data property. A way that held key A keeps A after its
delete. A clear location of that way committed {A, role 0} with the forward flag
set, so lookups of A missed while a valid copy of A stood in another way of the
bucket, until the clear retired. The clear is still written, but it is now
forwarded only when the old word was valid (section 4.2).

The second fault breaks freedom from deadlock. With the fixed priority of indirect
table reads over engine reads, back-to-back indirect reads took every idle slot
while a command waited, and the command passed the model's bound of eight idle
slots without a read. Only the pipeline model can find it, because the message
model gives memory slots to any ready requester in any order. An indirect table
read now gives way to a waiting engine read when the last read slot went to an
indirect read (section 4.3).
