===========================
Atikokan-CAT Design Review
===========================

1 Findings
==========

The specification was reviewed before design work by reviewers who had only the
requirements and the specification. They worked concrete cases through it and
reported only faults that they could show, and the specification was then fixed.
Rows R2-1 to R2-4 come from a second review of the revised specification, and rows
M-1 and M-2 from the protocol models (the specification, section 13). The
Row B-1 was found by the bench step written for R2-1, which failed on the RTL of
that time. The findings, their fixes and the runs that cover them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The kit's macro model ORs each write into the old word. A roam from tunnel
       5 to tunnel 2 reads back tunnel 7, a delete cannot clear the role, and the
       clear after reset changes nothing. In a four-state run the table stays X.
     - medium
     - The project's own overwriting models of both macros are used in every
       simulation and named as the macro models for sign-off.
     - bench runs test=smoke and test=roam, four-state reset simulation
       (Icarus)
   * - DR-2
     - A re-role or age must rewrite the whole entry, but only the hit and empty
       flags reached the engine at E5. Taking the entry from the E6 select moves
       the commit to E7, and the lookup captured at s + 1 leaves with the old
       tunnel.
     - medium
     - Each channel passes on the selected way's data bits with its flags. The
       window holds the 120 data bits, and the check bits are encoded on the
       write path.
     - bench run test=roam, setup timing of E5 to E6 at sign-off
   * - DR-3
     - An injected flip applied to the committed word is forwarded uncorrected.
       Lookups before the write leave with the flipped tunnel and no error
       counted, and lookups after it with the corrected one.
     - low
     - The flip is applied only to the encoded word on the write path, and the
       window keeps the clean word.
     - bench run test=ecc
   * - DR-4
     - ``axi_clk`` rises on every other ``clk`` edge in a phase not fixed after
       reset. A strobe held for one ``axi_clk`` cycle is seen twice by the core,
       and a one-cycle core pulse can be missed, so BVALID or RVALID never rises.
     - high
     - Every crossing event is a level toggle compared with a registered copy.
       Each reset is held long enough for both clocks to see it (the integration
       notes, section 3).
     - bench run test=axi, phase odd and phase even
   * - DR-5
     - Clock gates open only on activity. A core reset with committed window
       entries never reaches their valid bits, so stale words are forwarded after
       the clear. Counters do not restart, and an armed injection survives an AXI
       reset.
     - high
     - Every gate enable includes the reset of its domain.
     - bench runs test=core_reset and test=axi_reset
   * - DR-6
     - A command that changes nothing reserves a window entry and never releases
       it. After ``WINDOW_DEPTH`` such commands ``cmd_ready`` stays low until
       reset.
     - high
     - An entry with nothing to commit is released at the commit edge.
     - bench run test=failing
   * - DR-7
     - ``cmd_ready`` is registered, so a command transfers at the edge where the
       reset is first sampled, into logic being reset. Gating ``cmd_ready`` with
       ``rst_n`` leaves 20 ps. The AXI ready outputs behave alike at an AXI reset.
     - medium
     - The command logic is reset from ``rst_n`` registered once and ``cmd_ready``
       from the pin, so such a command is lost like any unwritten update. The AXI
       ready outputs are ANDed with ``s_axi_aresetn``.
     - bench runs test=core_reset and test=axi_reset
   * - DR-8
     - A 14 um channel has 840 um2 of rows for 480 to 530 um2 of cells, which is
       64 to 80% after repair and 117% beside the read pins. 55 bits per channel
       are too few.
     - medium
     - Channels are 18 um wide, the row is flush with the west core edge, and the
       compare may sit just above the channel. Each region stays below 60%.
     - ``tests/check_floorplan.py`` in CI, ``runs/placement-first.rst``
   * - DR-9
     - The size was compared on mixed bases. The required 50,000 cells are counted
       as placed, which adds hold, tree and repair buffers to the mapped count, and
       utilization counts taps.
     - low
     - Size is counted as placed cells, utilization as cells, taps and macros at
       floorplan. ``WINDOW_DEPTH`` is set from the first synthesis and placement.
     - ``runs/placement-first.rst``
   * - DR-10
     - The kit's Liberty already gives each macro about 2.8 mW, and sign-off adds
       any stated macro power to it, so each macro would be counted twice.
     - low
     - No macro power is stated. A project script confirms that each macro's
       power in the IR run is at least the required figure.
     - power and IR check of ``make signoff``, macro power script
   * - R2-1
     - A reset of one domain alone clears only its own side of a toggle crossing,
       and the other side then sees a false event (an indirect request, a clear or
       an injection that nobody made).
     - high
     - Either reset clears every toggle and copy on both sides. An access running
       in the core after an AXI reset finishes without signalling completion.
     - bench runs test=reset_events (even phase) and test=core_reset (odd phase),
       each reset alone after an odd number of every crossing event, with an
       access started at the release, and test=axi_reset
   * - R2-2
     - Aging an uncorrectable entry re-encodes its damaged data, so the entry
       decodes clean afterwards with a wrong field and the error is hidden.
     - medium
     - An uncorrectable way never hits, an age command leaves it, and a clear
       location writes an empty word without forwarding.
     - bench run test=ecc, an age and a clear of a word whose two flipped key bits
       give a live client's key, and an age of a word with two flips in its
       tunnel index
   * - R2-3
     - Only the non-key bits leave a channel, so the engine cannot rewrite the key
       of an aged entry and an indirect read cannot return it.
     - medium
     - The addressed way's full word leaves each channel for engine and AXI reads.
       The flop budget grows by about 240.
     - bench run test=ecc, indirect reads around an age and a clear location of
       bank 1 row 20 way 2, and test=axi
   * - R2-4
     - A tunnel write accepted during the clear after reset is overwritten by the
       clear and lost after its OKAY response.
     - medium
     - Indirect accesses wait until the clear has ended.
     - bench runs test=reset_events and test=core_reset, a tunnel write started
       five cycles into the clear after release, and test=clear, a tunnel write
       during a requested clear
   * - B-1
     - A tunnel write still held in the core when an AXI reset arrives takes the
       request fields of the next access, which the AXI side starts as soon as the
       reset ends. The write turns into that access and is lost.
     - medium
     - The AXI side accepts no write while the core still runs the access that
       the reset met. One ``axi_clk`` register samples the core's busy level.
     - bench runs test=reset_events and test=core_reset, which read tunnel 7 back
       as 0 on the earlier RTL
   * - B-3
     - A ``CONTROL.CLEAR`` written while a clear is requested or running was taken
       only once that clear had ended. ``cmd_ready`` rose and ``STATUS[0]`` fell
       for one cycle between the two clears, so a held insert transferred, was
       reported as inserted and was then erased by the second clear. This breaks
       the interface specification, section 3, and the integration notes, section
       3.1. A request during the drain before a clear and one during the clear
       after a core reset behaved alike.
     - medium
     - The clear sequencer holds a request that arrives while a clear is requested
       or running, and requests the second clear once the first has ended. Its busy
       flag, which drives ``cmd_ready`` and ``STATUS[0]``, covers the held request.
     - bench runs test=clear and test=clear_twice (phase odd and phase even),
       which fail on the earlier RTL where ``cmd_ready`` rises for one cycle
   * - M-1
     - A way that held key A keeps the key after a delete. A later clear location
       of that way commits {A, role 0} with the forward flag set, so lookups of A
       miss while a valid copy of A sits in another way of the bucket, until the
       clear retires.
     - medium
     - A clear location forwards only when the old word was valid (role not 0 and
       not uncorrectable). The write still takes place.
     - bench run test=roam, ``cat_messages.m`` and ``cat_pipeline.m``
   * - M-2
     - An indirect table read always beats an engine read. A stream of AXI table
       reads takes every idle slot while idle slots are scarce, and a waiting
       command is held off for as long as the stream lasts.
     - medium
     - An indirect table read gives way to a waiting, unblocked engine read when
       the last read slot went to an indirect read. An engine read slot clears
       that state, which is held in one register.
     - bench runs test=axi, phase odd and phase even, ``cat_pipeline.m``

2 Areas found sound
===================

The review also worked through the following and found them sound: a plain hit and
miss through all ten registers, the effect point, commit, write and retirement for
lookups captured before, in and after an update, newest-match forwarding for a
delete followed by an insert, the same-row rule, the throughput and window depth,
the macro pin bands and orientations, the pin counts per edge, the per-stage timing
at SS, SRAM hold at FF, the 1 ns crossing between the clocks, static IR drop, the
scan chain lengths and the SLVT allowance.

3 Release 1.1 error log
=======================

The error log of release 1.1 (the interface specification, section 5.2) was
reviewed before its RTL by a reviewer who had only the requirements, the
specification and the change. The reviewer worked a clear meeting an error, an
error during a table clear, during each reset alone and just after it, an error in
an entry that the window forwards, several words in error in one slot, and the
rewrite of a logged word. The findings and the runs that cover them are listed
below. Bench steps are named as the testbench prints them.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-1
     - One word with a single error is looked up again and again. Under the rule
       "every further error while valid sets the overflow flag", each repeat read
       sets it within a microsecond, so software can never tell one bad word from
       many.
     - high
     - The overflow flag rises only for a word at another location than the one
       logged. A corrected word there that turns uncorrectable replaces the entry
       without overflow.
     - bench run test=ecc, steps "repeat reads of the logged word" and "the
       logged word turns uncorrectable", and the model tests of the log
   * - L-2
     - Software cannot rewrite the logged word through the indirect access,
       because indirect table writes are refused with SLVERR.
     - medium
     - The word is read back through the indirect access and rewritten with a
       command, an insert of the read-back entry or a clear location.
     - bench run test=ecc, step "the logged word rewritten while the window
       forwards it"
   * - L-3
     - With the text "seen through one register", the core's copy of a clear
       toggle could reset one edge before the toggle, and an AXI reset after an
       odd number of clears would then clear the log.
     - medium
     - The copy is reset by the sending side's registered reset, and a difference
       is ignored while that reset is set (specification, section 8.3). The RTL of
       release 1.0 already did so for every toggle.
     - bench runs test=axi_reset and test=reset_events, step "error log cleared
       an odd number of times before an AXI reset"
   * - L-4
     - The text let a write be accepted at edge R of an AXI reset while the AXI
       logic is still in reset, so the clear and its B response would be lost.
     - medium
     - The ready outputs are also held low by the registered AXI reset, and the
       text gives the first transfer at the first ``axi_clk`` edge after R.
     - bench run test=axi_reset, step "clearing write at the AXI release"
   * - L-5
     - A read at the first ``axi_clk`` edge of a core reset returns the log from
       before the reset, against "reads 0 at A".
     - low
     - The text gives 0 from the first ``axi_clk`` edge after A + 1.
     - bench run test=core_reset, step "error log after the core resets"
   * - L-6
     - "Three edges before the slot is counted" holds for lookups only.
     - low
     - The sentence was removed. The log is written at E7 of the read slot.
     - text only, no test
   * - L-7
     - The row for two words in one slot read as one increment of one counter.
     - low
     - Each error counter whose kind occurs in the slot counts it once.
     - bench run test=ecc, step "two words in error in one slot"
   * - L-8
     - "Nothing is logged while a clear runs" is false for slots read just
       before the clear's first row, which reach the log up to six edges into
       the clear.
     - low
     - The text states it, and that a logged location may already hold the
       cleared word.
     - text only, no test
   * - L-9
     - ``ERR_LOG`` was marked read-only although a write of 1 to bit 0 clears
       it, and the map's reset sentence left it out.
     - low
     - The map marks it RO/W1C and names it among what the core reset clears.
     - bench run test=ecc, step "writes to ERR_LOG that clear nothing"

Row B-2 was found by the testbench's error-log steps on the first RTL of the log,
whose runs failed.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B-2
     - The rows of a slot reached the log stage through three registers, but the
       bank port registers them at E1 and the ways' flags reach E5 four edges
       later. The log named the row of the next slot (row 0x6c for a word in
       error at row 0x43).
     - high
     - A fourth row register, so that the rows follow the slot from E2 to E5.
     - bench runs test=ecc, test=core_reset and test=axi_reset, which failed on
       the first RTL

The review found sound: the clear meeting an error at the same edge, one edge
before and one after, and the read after the B response; the order of several
words in one slot; the window forwarding case; lookups around a table clear;
the core reset cases; the location layout against ``IND_ADDR``; and an unchanged
result, latency and counters.
