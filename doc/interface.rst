====================================
Atikokan-CAT Interface Specification
====================================

1 Ports
=======

``atikokan_cat`` has four interfaces. Lookups enter on the west edge and results
leave on the east edge, both on ``clk``. The command stream on ``clk`` and the
AXI4-Lite slave on ``axi_clk`` sit on the north edge. The field layouts of the
descriptor, result, command and table entry are given in the specification,
section 3.

The ports are listed below. A budget is the external delay in ps against the named
clock in mode func, with a minimum of 0 on every port. Every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output drives 10 fF. In mode shift every port has
2,000 ps in each direction.

=====================  =====  =====  ===========  ===========  =======================
Port                   Dir    Width  Clock        Budget (ps)  Edge
=====================  =====  =====  ===========  ===========  =======================
``clk``                in     1                                north, centre
``axi_clk``            in     1                                north, centre
``rst_n``              in     1      clk          in 400       north, centre
``s_axi_aresetn``      in     1      axi_clk      in 800       north, centre
``scan_en``            in     1                   held         north, centre
``lkup_valid``         in     1      clk          in 400       west
``lkup_desc``          in     96     clk          in 400       west
``scan_in``            in     8      chain        in 400       west, above macro row
``res_valid``          out    1      clk          out 450      east
``res_data``           out    112    clk          out 450      east
``scan_out``           out    8      chain        out 450      east, beside outputs
``cmd_valid``          in     1      clk          in 550       north, west half
``cmd_data``           in     144    clk          in 550       north, west half
``cmd_ready``          out    1      clk          out 550      north, west half
``s_axi_awvalid``      in     1      axi_clk      in 800       north, east half
``s_axi_awready``      out    1      axi_clk      out 800      north, east half
``s_axi_awaddr``       in     12     axi_clk      in 800       north, east half
``s_axi_awprot``       in     3      axi_clk      in 800       north, east half
``s_axi_wvalid``       in     1      axi_clk      in 800       north, east half
``s_axi_wready``       out    1      axi_clk      out 800      north, east half
``s_axi_wdata``        in     32     axi_clk      in 800       north, east half
``s_axi_wstrb``        in     4      axi_clk      in 800       north, east half
``s_axi_bvalid``       out    1      axi_clk      out 800      north, east half
``s_axi_bready``       in     1      axi_clk      in 800       north, east half
``s_axi_bresp``        out    2      axi_clk      out 800      north, east half
``s_axi_arvalid``      in     1      axi_clk      in 800       north, east half
``s_axi_arready``      out    1      axi_clk      out 800      north, east half
``s_axi_araddr``       in     12     axi_clk      in 800       north, east half
``s_axi_arprot``       in     3      axi_clk      in 800       north, east half
``s_axi_rvalid``       out    1      axi_clk      out 800      north, east half
``s_axi_rready``       in     1      axi_clk      in 800       north, east half
``s_axi_rdata``        out    32     axi_clk      out 800      north, east half
``s_axi_rresp``        out    2      axi_clk      out 800      north, east half
=====================  =====  =====  ===========  ===========  =======================

``scan_en`` is held at 0 in func and at 1 in shift. ``scan_in`` is read only by
the scan chains and ``scan_out`` is driven only by them. Bit 7 of each belongs to
the ``axi_clk`` chain and is timed on ``axi_clk``, and bits 0 to 6 on ``clk``.

2 Lookup and result
===================

The block samples ``lkup_valid`` and ``lkup_desc`` at each ``clk`` edge. A lookup
is captured at edge e when ``lkup_valid`` and ``rst_n`` are both sampled 1 there.
There is no ready signal, and lookups are never stalled.

For a lookup captured at e, ``res_valid`` is 1 after edge e + 10 with its result on
``res_data``, unless ``rst_n`` is sampled 0 at an edge from e + 1 to e + 10, in
which case the lookup is dropped. No result appears without a capture, and
``res_data`` is 0 while ``res_valid`` is 0.

A result reflects each command whose read slot s is at most e - 1 and no command
whose read slot is e + 1 or later (the specification, section 4.4). Its tunnel
descriptor is the one held at the lookup's tunnel read, at edge e + 7. Lookups
captured during a table clear are misses (the specification, section 7).

A slot whose capture edge has ``lkup_valid`` low is idle, unless a table clear is
running (the specification, section 4.3). Commands and indirect table reads run
only in idle slots, and indirect tunnel accesses only in cycles whose tunnel stage
carries no lookup. While a lookup is captured in each cycle they wait.

3 Command
=========

A command transfers at a ``clk`` edge where ``cmd_valid`` and ``cmd_ready`` are both
sampled 1. ``cmd_valid`` may be raised or dropped in any cycle, and only transfers
have an effect.

``cmd_ready`` is a register. After edge e it is 1 exactly when all of the following
hold:

* ``rst_n`` was sampled 1 at e,
* no table clear is running or requested, the one after a core reset included,
* fewer than ``WINDOW_DEPTH`` window entries are reserved after e, counting the
  reservation of a transfer at e and the releases at e.

Each accepted command is read in an idle slot s and completes at its commit edge
s + 6, unless a core reset comes first. At that edge ``CMD_STATUS`` takes its sequence number and outcome, and one of
the command counters counts it. Commands complete in acceptance order. The read
slot of each command follows from the slot arbitration in the specification,
section 4.3.

4 AXI4-Lite registers
=====================

4.1 Access rules
----------------

The slave has a 12-bit byte address and 32-bit data. Registers are word aligned,
and address bits [1:0] are ignored. ``awprot`` and ``arprot`` are accepted and
ignored. A write changes only the byte lanes whose strobe is set, and a write that
requests an action acts only if the lane holding the action bit is written. The
responses are listed below.

=================================================  ============================
Access                                             Response
=================================================  ============================
read or write of a mapped register                 OKAY, except as in section 6
read of an unmapped address                        data 0, SLVERR
write to an unmapped address                       ignored, SLVERR
write to a read-only register                      ignored, OKAY
read of a write-only register                      data 0, OKAY
=================================================  ============================

While an ``IND_CTRL`` write is outstanding (its B response not yet given),
``awready`` and ``wready`` stay low and further writes wait. Reads go on.
``awready``, ``wready`` and ``arready`` are ANDed with ``s_axi_aresetn`` at the
output, and ``bvalid`` and ``rvalid`` are low while the AXI side is in reset.

4.2 Register map
----------------

The registers are listed below. The AXI reset returns the AXI registers to their
reset values, and the core reset clears ``CMD_STATUS``, the counters and
``ERR_LOG``. ``ERR_LOG`` is read-only except for its bit 0, which a write of 1
clears (W1C).

=============  =====================  ======  ============  ===================================
Address        Name                   Access  Reset         Content
=============  =====================  ======  ============  ===================================
0x000          ``ID``                 RO      0x43415401    block identifier
0x004          ``CONTROL``            WO                    clear requests
0x008          ``STATUS``             RO                    core state
0x010          ``SEED0``              RW      0x5A          bank-0 seed for the next clear
0x014          ``SEED1``              RW      0xA5          bank-1 seed for the next clear
0x018          ``ACTIVE_SEEDS``       RO                    seeds in use
0x020          ``INJECT``             RW      0             error injection
0x028          ``ERR_LOG``            RO/W1C  0             first word in error since the last clear (section 5.2)
0x030          ``CMD_STATUS``         RO      0             last completed command
0x040          ``IND_ADDR``           RW      0             indirect address
0x044          ``IND_CTRL``           WO                    starts an indirect access
0x048          ``IND_STATUS``         RO      0             errors of the last table read
0x050          ``IND_DATA0``          RW      0             indirect data, bits [31:0]
0x054          ``IND_DATA1``          RW      0             indirect data, bits [63:32]
0x058          ``IND_DATA2``          RW      0             indirect data, bits [95:64]
0x05C          ``IND_DATA3``          RW      0             indirect data, bits [127:96]
0x100..0x118   ``CNT_*``              RO      0             counters (section 5.1)
=============  =====================  ======  ============  ===================================

4.3 Register fields
-------------------

The fields are listed below. Bits not listed read 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Register
     - Bits
     - Field and behaviour
   * - ``CONTROL``
     - [0]
     - Writing 1 requests a table clear of the client table (the specification,
       section 7). ``cmd_ready`` falls, accepted commands drain, the seeds are
       copied and the 256-cycle clear runs.
   * - ``CONTROL``
     - [1]
     - Writing 1 clears the seven counters.
   * - ``STATUS``
     - [0]
     - A table clear is running or requested, including the clear after a core
       reset.
   * - ``STATUS``
     - [1]
     - The core is in reset.
   * - ``STATUS``
     - [2]
     - An indirect access is outstanding, from its ``IND_CTRL`` write until its B
       response.
   * - ``STATUS``
     - [3]
     - An error injection is armed (same flag as ``INJECT[31]``).
   * - ``SEED0``, ``SEED1``
     - [7:0]
     - Seed of the bank-0 or bank-1 hash, copied into the core at the start of
       every table clear.
   * - ``ACTIVE_SEEDS``
     - [7:0], [15:8]
     - Bank-0 and bank-1 seeds in use by the core. After a core reset they are
       valid from the start of the clear that follows it.
   * - ``INJECT``
     - [6:0]
     - Bit A, a position in the stored word (0 to 127, bit 127 is the parity).
   * - ``INJECT``
     - [14:8]
     - Bit B.
   * - ``INJECT``
     - [16]
     - Flip bit B as well as bit A.
   * - ``INJECT``
     - [31]
     - Writing 1 arms the injection. Reads return the core's armed flag.
   * - ``ERR_LOG``
     - [0]
     - VALID. A word in error has been logged since the last clear of the log.
       Writing 1 with ``wstrb[0]`` set clears the log, ``OVERFLOW`` included
       (section 5.2). Writing 0 does nothing. While ``VALID`` is 0 the other
       fields read 0.
   * - ``ERR_LOG``
     - [1]
     - OVERFLOW. Since the last clear, a word in error was found at another
       location than the one that the log names (section 5.2).
   * - ``ERR_LOG``
     - [2]
     - KIND. 0 corrected (single error), 1 uncorrectable (double error).
   * - ``ERR_LOG``
     - [5:4]
     - SOURCE. 0 lookup, 1 engine read, 2 indirect table read.
   * - ``ERR_LOG``
     - [26:16]
     - Location of the logged word, laid out as ``IND_ADDR[10:0]``: row [23:16],
       bank [24], way [26:25].
   * - ``CMD_STATUS``
     - [9:0]
     - Sequence number of the last completed command.
   * - ``CMD_STATUS``
     - [15:12]
     - Its outcome code (the specification, section 5).
   * - ``CMD_STATUS``
     - [31]
     - A command has completed since the last core reset.
   * - ``IND_ADDR``
     - [7:0]
     - Row of a table access, or tunnel index.
   * - ``IND_ADDR``
     - [8]
     - Bank of a table access.
   * - ``IND_ADDR``
     - [10:9]
     - Way of a table access.
   * - ``IND_CTRL``
     - [0]
     - 0 read, 1 write. A write with ``wstrb[0]`` set starts an access, and its B
       response is given when the access ends (section 6).
   * - ``IND_CTRL``
     - [1]
     - 0 client table, 1 tunnel table.
   * - ``IND_STATUS``
     - [0]
     - The last table read found an uncorrectable word.
   * - ``IND_STATUS``
     - [1]
     - The last table read found and corrected a single error.
   * - ``IND_DATA0`` .. ``IND_DATA3``
     - [31:0]
     - Table read result, or tunnel descriptor to write and tunnel read result
       (section 6).

5 Counters and error log
========================

5.1 Counters
------------

The seven counters are listed below. They are 32 bits wide, wrap, run on ``clk``,
and restart from 0 at a core reset or a counter clear.

=========  ==========================  ==================================================================
Address    Name                        Counts
=========  ==========================  ==================================================================
0x100      ``CNT_LOOKUPS``             lookups captured, those during a table clear included
0x104      ``CNT_HITS``                results with the hit flag
0x108      ``CNT_MISSES``              results without the hit flag
0x10C      ``CNT_CORRECTED``           read slots (lookup, engine, indirect) with a corrected word
0x110      ``CNT_UNCORRECTABLE``       read slots with an uncorrectable word
0x114      ``CNT_CMD_APPLIED``         commands that changed an entry (outcomes 0 to 6)
0x118      ``CNT_CMD_UNCHANGED``       commands that changed nothing (outcomes 8 to 11)
=========  ==========================  ==================================================================

A lookup is counted at its result edge (e + 10), and a command at its commit edge
(section 3). Every read slot s counts its error flags at edge s + 10, a lookup at
its result edge, an engine read four edges after its commit, and an indirect table
read two or three ``clk`` edges after the edge that raises its BVALID.
``CNT_HITS`` plus ``CNT_MISSES`` equals ``CNT_LOOKUPS`` whenever no lookup is in
flight. A lookup dropped by a core reset is not counted, and the counters restart
anyway.

The counter clear reaches the core at the first ``clk`` edge after the AXI edge
that carries out the write, which is also the edge that raises BVALID. A read
whose AR transfer follows the B response of a counter-clearing write returns a
count that starts from the clear. The counters are read one at a time, and two
reads can straddle an event.

5.2 Error log
-------------

``ERR_LOG`` names one stored word that a read slot found in error. Software reads
that word back through an indirect table read and rewrites it with a command: an
insert of the entry read back for a corrected word, or a clear location for an
uncorrectable one (entries change only through commands, section 6). Every way
read in a lookup, engine read or indirect table read slot passes its error flags
to the log, the words that ``CNT_CORRECTED`` and ``CNT_UNCORRECTABLE`` count,
whether or not the result is then taken from the window. A lookup or an engine
read that is not named reads all eight ways, and an indirect table read, an age
or a clear location reads the named way only. The log is written at edge E7 of
the read slot and is off the result path. Its rules are listed below.

* The first word in error after the log was cleared is logged. ``VALID`` rises
  with the word's kind, source and location.
* While ``VALID`` is 1, an uncorrectable word replaces a logged corrected one.
* ``OVERFLOW`` rises for each word in error whose location differs from the one
  that the log names after that slot. Such words are a further error at another
  location while ``VALID`` is 1, a corrected word that an uncorrectable one at
  another location replaces, and every word but the logged one when a read slot
  finds several. Reads of the logged word itself, which recur as long as it is
  looked up, do not set it, nor does a corrected word there that becomes
  uncorrectable.
* When one read slot finds several words in error, the log takes the most severe
  (uncorrectable before corrected), then the lowest bank, then the lowest way.
* A write of 1 to ``ERR_LOG[0]`` with ``wstrb[0]`` set clears ``VALID`` and
  ``OVERFLOW``. The clear is a crossing event like the counter clear. An error
  logged at the edge where the clear reaches the core is kept as the first one
  after the clear. A read whose AR transfer follows the B response of the
  clearing write returns a log that starts from the clear.
* A core reset clears the log from the first edge after the core logic enters
  reset and holds it clear until the reset ends. An AXI reset alone keeps the
  log, as it keeps the counters. A clearing write in the last ``axi_clk`` cycle
  before an AXI reset clears the log once or not at all.
* A table clear keeps the log.

Lookups captured during a table clear read no memory, and engine and indirect
reads wait for the clear to end. Slots read before the clear's first row are
still logged up to six edges into the clear, so a logged location can already
hold the all-zero word of the clear. A lookup captured before the write slot of a
rewrite reads the old word, and can log it again up to seven edges after that
slot, so a location that reappears after a rewrite and a clear is read back once
more before it is taken as bad.

6 Indirect access
=================

Software sets ``IND_ADDR`` (and ``IND_DATA1:IND_DATA0`` for a tunnel write) and then
writes ``IND_CTRL``. The access ends with the B response of that write, which is
OKAY or SLVERR. The kinds of access are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Access
     - Behaviour
     - Result
   * - table read
     - Reads the named way, bank and row in an idle slot, subject to the row rule
       of the specification, section 4.3. The window is not consulted.
     - Corrected data [119:0] in ``IND_DATA0`` .. ``IND_DATA3[23:0]``, stored check
       byte ``{p, c[6:0]}`` in ``IND_DATA3[31:24]``, flags in ``IND_STATUS``
   * - table write
     - Refused, because entries change only through commands. No request reaches
       the core.
     - SLVERR
   * - tunnel read
     - Reads tunnel ``IND_ADDR[7:0]`` in the first cycle whose tunnel stage carries
       no lookup.
     - Descriptor in ``IND_DATA1:IND_DATA0``. ``IND_DATA2``, ``IND_DATA3`` and
       ``IND_STATUS`` are unchanged.
   * - tunnel write
     - Writes ``IND_DATA1:IND_DATA0`` to tunnel ``IND_ADDR[7:0]`` in the first
       cycle whose tunnel stage carries no lookup.
     - OKAY

For an uncorrectable word a table read returns the data bits as read. Bank and way
are ignored for tunnel accesses. An access requested while a table clear is
requested or running waits until no clear is requested or running. An access that
is started while the core is in reset, or that a core reset meets, ends with SLVERR
and has no further effect on the AXI side.

7 Error injection
=================

``INJECT`` is written with bit A, bit B and the double flag, with bit 31 set to arm
it. The next word that a command writes to a way macro has stored-word bit A
flipped after encoding, and bit B as well when ``INJECT[16]`` is set, and the
injection disarms at that write. ``INJECT[31]`` and ``STATUS[3]`` read 1 while it
is armed. With ``INJECT[16]`` set, bits A and B must differ. ``INJECT`` must not be
written while it is armed.

The writes of a table clear are not flipped and leave the injection armed. A core
reset or an AXI reset disarms it. Lookups captured between the command's effect
point and its write are forwarded the clean entry. After the write, each lookup or
indirect read of that bank and row reports the error. A single error is corrected
and the entry still hits. A double error makes the way uncorrectable, and it does
not hit again until a clear location or a table clear rewrites it (the
specification, section 6).

8 Resets at the ports
=====================

A reset is first sampled low at edge A and first sampled high again at edge R. The
behaviour of each port at those edges under a core reset is listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Port
     - At A and while ``rst_n`` is low
     - At R and after
   * - lookup
     - Nothing is captured. Lookups captured before A and not yet answered are
       dropped.
     - A lookup at R is captured and answered at R + 10. All lookups until the
       clear has ended are misses with both error flags 0.
   * - result
     - ``res_valid`` is 0 after A.
     - Results follow their captures.
   * - command
     - A command that transfers at A (``cmd_ready`` still 1) is lost.
     - ``cmd_ready`` stays 0 until the clear after release has ended, at least
       256 cycles.
   * - AXI4-Lite
     - Register accesses go on. ``CMD_STATUS``, the counters and ``ERR_LOG`` read
       0 from the first ``axi_clk`` edge after A + 1 until R. An indirect access
       outstanding at A, or accepted while the core is in reset before the first
       ``axi_clk`` edge at or after R - 1, ends with SLVERR. A write to
       ``CONTROL``, an ``INJECT`` arm or an ``ERR_LOG`` clear accepted while the
       core is in reset, before that edge, is lost.
     - An indirect access accepted at the first ``axi_clk`` edge at or after
       R - 1, or later, runs after the clear. A write to ``CONTROL``, an
       ``INJECT`` arm or an ``ERR_LOG`` clear accepted at that edge or later acts
       after R.

The behaviour under an AXI reset is listed below. The lookup, result and command
ports are not affected by it.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Port
     - At A and while ``s_axi_aresetn`` is low
     - At R and after
   * - AXI4-Lite
     - No transfer is accepted. Responses not yet given are dropped, and the
       registers return to their reset values. An indirect access that the core
       has started completes there (a tunnel write is written) without a
       response.
     - A request held valid from R is accepted at the first ``axi_clk`` edge
       after R or later, and answered normally. A write is not accepted until the core has finished an indirect
       access that the reset met.
   * - core
     - The armed injection is disarmed. The table, active seeds, counters,
       ``ERR_LOG`` and ``CMD_STATUS`` are kept.
     - No crossing event results from the reset.

9 Requests that meet
====================

The outcome where two requests meet on one address or resource is listed below.
Where the order is free, either outcome given is correct.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Lookup and update of one key
     - Decided by the capture slot against the effect point. A lookup captured at
       s - 1 or earlier sees the old entry, one captured at s + 1 or later sees the
       new one, from the window or from memory.
   * - Two updates of one row
     - The second update is read no earlier than the slot after the first one's
       write slot, or slot s + 6 of the first if that one changes nothing. The
       second is decided on the result of the first. Two updates of one key
       always share their rows.
   * - Indirect table read and update of that row
     - The read is held back by the row rule. It returns the entry as of its read
       slot, which includes each update read before it and none read after it.
       In one slot an indirect read takes priority over an engine read, except
       that it gives way to a waiting engine read when the previous read slot
       went to an indirect read.
   * - Tunnel write and lookup of that tunnel
     - The write takes the tunnel stage of a slot in which no lookup was captured,
       so no lookup meets it at that stage. Lookups whose tunnel read comes after
       the write see the new descriptor, and earlier ones the old descriptor.
   * - Command or AXI access at the first edge of a reset or the first edge after
       it
     - As given per port in section 8.
   * - Table clear request and commands in flight
     - Commands accepted before ``cmd_ready`` falls complete, are reported and
       counted, and are then erased by the clear. Later commands wait for
       ``cmd_ready``. A lookup captured between the ``CONTROL`` write and the
       clear's first row is answered from the table or as a miss (order free).
       Lookups captured during the clear are misses, and those captured after
       ``cmd_ready`` rises see the cleared table.
   * - Table clear request and an indirect access
     - An access requested while a table clear is requested or running waits
       until no clear is requested or running, so a tunnel write answered OKAY
       after a core reset is not erased by the clear that follows the reset. A
       requested clear leaves the tunnel table as it is.
   * - Second clear request while ``STATUS[0]`` reads 1
     - One or two clears run (order free).
   * - Seed write and table clear
     - A seed write answered before the ``CONTROL`` write is used by that clear.
       A seed written after the ``CONTROL`` write is used by that clear if it is
       carried out before the clear's first row, and by the next clear
       otherwise.
   * - Counter clear and an increment in the same cycle
     - The clear wins and that increment is lost. Counting resumes at the next
       event.
   * - AXI write while an ``IND_CTRL`` write is outstanding
     - The write is not accepted until the B response of the first has been given,
       and then runs. A second ``IND_CTRL`` write then starts a new access. Reads
       are accepted meanwhile.
   * - AXI read and write of one register in the same cycle
     - The read returns the old or the new value (order free).
   * - Clear request, counter clear or ``IND_CTRL`` write in the last
       ``axi_clk`` cycle before an AXI reset
     - Carried out once, at its usual edge, or not at all.
   * - ``ERR_LOG`` clear and a new error at the same edge
     - The log is cleared and the new error is logged as the first one after the
       clear (``VALID`` 1, ``OVERFLOW`` 0 unless the slot found more than one word
       in error). The clear reaches the core at the edge given for the counter
       clear in section 5.1. An error logged at an earlier edge is erased, and
       one logged at that edge or later is kept.
   * - Two or more words in error in one read slot
     - The log takes the most severe word, then the lowest bank, then the lowest
       way, and ``OVERFLOW`` rises. Each error counter whose kind occurs in the
       slot counts it once, so a slot with a corrected and an uncorrectable word
       counts in both.
   * - Error in the first cycle after a core reset ends
     - No read slot reads memory from the first edge after a core reset until the
       clear that follows it has ended, so the first error that can be logged comes
       after that clear, into a log that is clear. An ``ERR_LOG`` read at the
       first ``axi_clk`` edge after the reset ends returns 0.
   * - Error in the first cycle after an AXI reset ends, or during it
     - Logged as at any other time: the AXI reset does not touch the log and
       creates no clear event. A read accepted at the first edge after the AXI
       reset ends returns the log as it stands.
   * - Error in a word of an entry that the window forwards
     - Logged and counted as any other read: the lookup's result takes the window
       entry, and its error flags and the log come from the words read.
