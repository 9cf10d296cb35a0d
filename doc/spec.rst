.. ============================================================================
.. spec.rst  TLBX specification with floorplan and clocking
.. ============================================================================

##################
TLBX Specification
##################

1. Design
=========

TLBX is a TLB shootdown race exerciser. It sits beside the MMU of one core
cluster on the validation die, which carries four instances, one per cluster.
Each instance is hardened flat as the level ``tlbx`` with top module ``tlbx``.

The block keeps a set of tracked pages in memory changing while it sends
translation requests for those pages to the MMU, and it judges every
translation that comes back. Four mutation generators change the page table
entries in memory over an AXI4 write master and shoot each change down
through the MMU's invalidation port. Twelve agents (``NUM_AGENTS``) send
randomized translation requests and barriers to the MMU over two request
lanes. Two check lanes take the translations from two return lanes and hold
each one against the recorded history of its page. A translation passes only
if it matches a version of the entry that was legal at some time between the
request and its return, given the shootdown completions and the barriers
seen so far. A failure raises the debug cross-trigger ``xtrig_out`` within
9 cycles of the return, so the MMU's trace still holds the failing walk, and
it is written to a capture buffer that software reads over AXI4-Lite.

The design is built in ASAP7 from the yield-approved cell list, which the
build derives from the installed libraries by script. The list has no
fractional-drive cell, no AND-OR or OR-AND gate with more than four inputs,
and no SLVT flop, latch or clock gate. SLVT combinational cells may make up
at most 32% of instances.

2. Clocks, Resets and Modes
===========================

2.1 Clocks
----------

The design has three clocks, listed in the table below. The names are used
unchanged in the RTL, the constraints and the flow.

============  ===========================  =======  =====  ========================================
Clock         Source                       Period   Mode   Use
============  ===========================  =======  =====  ========================================
``core_clk``  port ``core_clk``            1.25 ns  func   all logic except the AXI4-Lite front end
``lite_clk``  divide-by-2 of ``core_clk``  2.50 ns  func   AXI4-Lite front end
``scan_clk``  port ``scan_clk``            10.0 ns  shift  every scan flop during shift
============  ===========================  =======  =====  ========================================

Setup uncertainty is 35 ps and hold uncertainty 8 ps on every clock. Setup
is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV derates on
cells and nets. ``lite_clk`` is synchronous to ``core_clk``. It is defined as
a generated clock on the buffer after the divider flop, and every path
between the two clocks is timed with no exception. No clock is asynchronous
in functional mode.

The output ``core_lite_phase`` tells the AXI4-Lite master where the divided
clock lies. It is a ``core_clk`` flop that is 1 in the ``core_clk`` cycle that
ends with a rising edge of ``lite_clk``, so a master that samples it on
``core_clk`` can align its own 400 MHz clock. The phase is fixed once after
each ``rst_n`` (section 15.2).

2.2 Modes
---------

The design has two timing modes. In ``func`` the constraints hold
``scan_mode`` and ``scan_en`` at 0 by case analysis. In ``shift``,
``scan_mode`` selects ``scan_clk`` at the core root multiplexer, the
``lite_clk`` root multiplexer takes the core root, so the divider is
bypassed, and ``scan_en`` opens every clock gate through its test enable. There is no capture mode in this specification.

2.3 Resets
----------

The design has two active-low reset inputs, asynchronous in assertion. Both
clocks keep running through either reset. The table below summarizes them,
and section 15 gives what each clears and its minimum length.

==============  ========================================================================================
Reset           Clears
==============  ========================================================================================
``rst_n``       the whole core domain and the AXI4-Lite domain, and fixes the divider's phase at release
``rst_lite_n``  the AXI4-Lite front end only
==============  ========================================================================================

3. Ports
========

The ports are grouped by interface, and each group sits on one edge of the
outline. Delays are budgets at the boundary, counted from the mean clock
arrival at the port registers. Every input is registered before use and
every output comes from a flop, with nothing between pin and flop beyond
buffering and the reset gating of ready and valid outputs. The full port
table, with every name and width, is in the TLBX Interface, section 2. The
groups are summarized below.

=======================================  =====  ================================================  ============  ================
Prefix                                   Edge   Interface                                         Clock         Delay in and out
=======================================  =====  ================================================  ============  ================
``mmu_req0_``, ``mmu_req1_``             west   request lanes out, valid/ready, 96-bit data       ``core_clk``  440 ps
``mmu_rsp0_``, ``mmu_rsp1_``             west   return lanes in, valid/ready, 80-bit data         ``core_clk``  440 ps
``mmu_inv_``                             west   shootdown requests out, valid/ready, 64-bit data  ``core_clk``  440 ps
``mmu_inv_done_``                        west   shootdown completions in, valid/ready, 2-bit id   ``core_clk``  440 ps
``xtrig_``                               west   cross-trigger out and in                          ``core_clk``  440 ps
``axi_``                                 north  AXI4 write master, AW, W (128-bit) and B          ``core_clk``  680 ps
``lite_``                                south  AXI4-Lite slave, 32-bit data, 12-bit address      ``lite_clk``  1.25 ns
``core_lite_phase``                      south  phase of ``lite_clk``                             ``core_clk``  440 ps
``scan_``                                south  scan clock, mode, enable, 12 chains in and out    ``scan_clk``  1.25 ns
``core_clk``, ``rst_n``, ``rst_lite_n``  south  clock and resets                                  none          none
=======================================  =====  ================================================  ============  ================

The issue stamp of a request is taken at its request handshake, the return
stamp at the return handshake and the completion stamp at the completion
handshake, each in the cycle of the handshake at the port register.

4. Units
========

Each unit is one module in one file. SRAMs, clock gates, clock multiplexers
and reset synchronizers are reached only through wrappers. The table below
gives the cell count of each unit in the first synthesis, which was run with
``NUM_AGENTS`` = 16, beside the figure from planning. Macros are not counted.

============================  =========================================================================  ==========  ==========
Module                        Function                                                                   Plan        Synthesis
============================  =========================================================================  ==========  ==========
``tlbx_agent`` (x12)          LFSR request source, barrier issue, outstanding and barrier counts         1,500 each  806 each
``tlbx_req_arb``              per-lane grant, withdrawal of stopped agents' requests, port registers     1,500       2,007
``tlbx_oat``                  outstanding-access table, tag pools, write buffers, timeout scan           4,000       20,909
``tlbx_check_lane`` (x2)      return intake, table and history lookup, legality compare, verdict         2,500 each  6,210 each
``tlbx_history``              eight banks, bank arbiter, read buses                                      7,000       12,913
``tlbx_hist_update``          read-modify-write engine for initialization and mutation, pending retires  1,500       2,961
``tlbx_scrubber``             stamp aging, with its own bank port and row register                       700         1,825
``tlbx_generator`` (x4)       page choice, new entry, memory write, shootdown, stamps                    900 each    1,432 each
``tlbx_axi_writer``           AXI4 write master, one ID per generator                                    800         677
``tlbx_inv_port``             shootdown arbitration and completion routing                               400         623
``tlbx_capture``              failure capture buffer and record readout                                  1,200       1,139
``tlbx_lite_slave``           AXI4-Lite front end                                                        2,000       362
``tlbx_regs``                 register file, counters, control pulses                                    (above)     3,177
``tlbx`` and ``tlbx_clocks``  top level, root multiplexers, divider, synchronizers, unit clock gates     500         955
``tlbx_idle``                 stamp counter, restart wait, parked status, cross-trigger input            (above)     121
============================  =========================================================================  ==========  ==========

``NUM_AGENTS`` is the sizing parameter, from 12 to 24, and the check rate
does not depend on it. The plan put the block at about 50,000 cells with 16
agents. The first synthesis gave 78,929 cells with 16 agents and 75,612 with
12, so ``NUM_AGENTS`` is set to 12 in the package, the value in its range
nearest the planned size. The planned size is therefore 77,000 cells at 12
agents, the figure of the first synthesis at that count. The OAT, the
history and the check lanes are 2 to 5 times the first planning figures,
and an agent is about half of its own. Agent ``a`` issues on request lane
``a[0]`` only. The barrier counts of section 8.6 added two stamp registers
and their compares to each agent, which now takes about 1,240 cells, and
the block synthesizes to 85,513 cells (make-signoff-15).

5. Check Pipeline
=================

5.1 Edges
---------

The check pipeline is the critical one. Cycle 0 is the cycle of the return
handshake, and each step in the table below ends on the rising edge of
``core_clk`` given in the first column. The intake queue and the return
ready flop run on the free clock so that no return is lost while the check
group's gate is closed. Every later stage runs on the check group's
gated clock. A valid return raises the lane's clock request in cycle 0, so
the gate is open by edge 2 and costs no cycle.

====  =========================================================================================================================================================
Edge  Step
====  =========================================================================================================================================================
1     payload and return stamp written into the lane's four-entry intake queue beside the west edge
2     OAT bank ``tag[1:0]`` granted to the queue head, row ``tag[9:2]`` registered into the macro, with the parts of the tag's outstanding test
3     OAT entry (page, issue stamp, agent, kind) registered in the lane's three-entry lookup buffer, with the write-buffer bypass and the outstanding verdict, the tag's release decided (section 7.1), and the return's count registered for its agent (section 8.6)
4     history bank ``page[2:0]`` granted and row ``page[10:3]`` registered into both macros of the bank, or for a barrier its check registered for its agent, unless it waits in the park (section 8.6)
5     256-bit history row registered in the lane from the bank read bus, with the pending retire sampled in cycle 4, and a barrier's order registered by its agent
6     four version windows, with the pending retire applied, registered as a match, with a barrier's order
7     verdict: a failure of either lane sets the ``xtrig_out`` flop beside the west edge, and the events and the capture record are registered
====  =========================================================================================================================================================

5.2 Trigger Budget
------------------

A failing return with no bank conflict sets ``xtrig_out`` at edge 7, so the
pin rises 7 cycles after the return handshake, against a budget of 9. The
two spare edges are kept for a repeater register on the bank address and one
on the read bus, if the first layout needs them. The budget holds when
neither lane meets an OAT or history bank conflict (section 10), because no
barrier then waits (section 8.6). When the other lane is stalled, a barrier
leaving the park takes the read stage for one cycle ahead of the return
behind it, and a second barrier that finds the park full holds the returns
behind it until the other lane has counted its earlier returns. The testbench reports it as
``FIGURE trigger_latency_cycles``, which was 7 cycles in the stale run
(``test=stale``).

5.3 Conflicts
-------------

Each lane has its own OAT and history arbitration, so a conflict stalls one
lane for one cycle, and holds the other lane only behind a second waiting
barrier (section 8.6). The loser of a conflict wins the
next one. A lookup leaves the intake queue only while the lookup buffer can
take its entry, because the table's read data is not held for a stalled
lane. A history read that loses its bank still leaves the lookup buffer, and
is offered again from the read stage in the next cycle. The four-entry queue keeps a conflict from stalling the MMU, since the
return ready falls only when the queue is full.

6. Memories
===========

The design holds 22 macros, each behind its own wrapper. The table below
gives their use.

=================================  ===================  =====  =====================  ==========
Use                                Macro                Count  Wrapper                Size (um)
=================================  ===================  =====  =====================  ==========
history, eight banks of two        ``fakeram_256x128``  16     ``tlbx_sram_256x128``  16.72 x 84
outstanding-access table, 4 banks  ``fakeram_256x64``   4      ``tlbx_sram_256x64``   16.72 x 42
failure capture                    ``fakeram_256x64``   2      ``tlbx_sram_256x64``   16.72 x 42
=================================  ===================  =====  =====================  ==========

Every macro is single-ported with no write mask, so every partial update is a
read-modify-write. The macros' clocks are ungated, and chip enable is raised
only for an access. A history bank serves at most one read or write per
cycle, shared between the two lanes, the update engine and the scrubber. An
OAT bank serves one access per cycle, shared between the lanes, its write
buffer and the timeout scan.

The kit's macro model ORs a write into the array. The wrappers are therefore
simulated with the project's own model of a plain write, in which the read
data holds while chip enable is low. The macros have a typical timing view
only, so every timing figure that rests on them is an estimate and carries
the 10% derate that sign-off applies to such instances. The SRAM contents
survive both resets and are rewritten by initialization (section 9.1).

7. Tables and Records
=====================

7.1 Outstanding-Access Table
----------------------------

The agents share a pool of 1,024 tags. Tag ``t`` lives in OAT bank
``t[1:0]``, row ``t[9:2]``, and its entry has the format below. Bit 33 is set
by the timeout scan when it reports the request (section 8.9).

=====  ===============================
Bits   Field
=====  ===============================
10:0   page
26:11  issue stamp
31:27  agent
32     kind (0 translation, 1 barrier)
33     timeout reported
63:34  zero
=====  ===============================

A 1,024-bit busy register marks the tags in use. Request lane ``r`` takes
its tags from banks ``r`` and ``r+2`` only, preferring them in turn. The
offer is registered one cycle ahead from a pool slot other than the one
offered now, and each bank keeps a pool of two free tags found by a search
of one quarter of its rows per cycle. The issue record of a request is
written one cycle after its handshake into its bank's two-entry write
buffer. A buffered write goes to the macro in any cycle in which neither a
lane nor the timeout scan uses that bank, because lane reads always win. The
lanes search the write buffers for their tag, so a return can never overtake
its entry. A request port presents valid only while the bank of its tag has
buffer room. A tag is busy from its allocation until two edges after a lane
reads it as outstanding, until its lane refunds it after a withdrawal
(section 9.3), or, if it timed out, until its late return or ``rst_n``. A
request lane holds at most three tags ahead of its port register, two taken
for waiting requests and the tag of a withdrawn port request. Tags beyond
the lane's waiting requests are refunded one per cycle from the tail of the
lane's in-flight list, in a cycle in which no lane release or claim writes
the busy bits of their bank. A refunded tag stays busy until the edge that
frees it, so the timeout scan never reports it.

7.2 History
-----------

A history row is a page. Page ``p`` lives in bank ``p[2:0]``, row
``p[10:3]``, and its 256 bits span the bank's two macros. The row holds four
64-bit version records. Slot ``s`` occupies bits ``64s+63:64s``, so slots 0
and 1 lie in macro 0 (the low 128 bits) and slots 2 and 3 in macro 1. A
version record has the format below, and the entry field has the format of
the TLBX Interface, section 3.4.

=====  ==========================================================================
Bits   Field
=====  ==========================================================================
27:0   entry (ppn, permissions, valid)
43:28  write stamp
59:44  retire stamp
62:60  state: 0 empty, 1 current, 2 superseded, 3 retired, 4 expired, 5 withdrawn
63     settled
=====  ==========================================================================

A version is live while it is current, superseded or retired. A page is
withdrawn when all four of its records are withdrawn.

7.3 Capture Buffer
------------------

The capture buffer holds 256 records of 96 bits across the two capture
macros, written in order of arrival and never overwritten. A lane record
arrives when it enters its lane's slot, at the edge after its verdict
(section 5.1). Of two lane records that wait at the same time, as when a
write to ``CAP_INDEX`` holds the buffer, the one that entered its slot first
is written first, and two that entered their slots in the same cycle are
written lane 0 first. It stops taking records when full, and
``STATUS.capture_full`` is then set. A record is written only while fewer
than 256 are held. A lane record that entered its slot before the buffer
filled but still waits there when the 256th record is written is dropped
like any later record, and its failure is still counted. Bits 127:96 of the
record format are zero and are not stored. Each lane has one slot into the
buffer and is never held back by it. A slot takes a new record at the edge
at which its previous record is written, so a lane can deliver a record in
every cycle. A lane record is dropped only when 256 records are held, or
when its slot still holds a record at that edge because a write to
``CAP_INDEX`` holds the buffer or the other lane's older record is written
first. A dropped record's failure is still counted and still raises
``xtrig_out``. The generators, the timeout scan and the writer share a
second input, which is taken only in a cycle in which neither lane slot
holds a record, and hold their record until it is taken. The second input
holds one record and takes the next only once it is empty, so it takes at
most one record every two cycles. The writer and each generator take a new
record at the edge at which their previous one is taken, so two stray B
responses in consecutive cycles are both captured. A record that finds its
source still holding an earlier one, such as the third of three stray B
responses in consecutive cycles, is dropped and still counted. The timeout
scan waits with its record instead. The record format
and the reason codes are part of the register interface and are given in the
TLBX Interface, section 3.5.

8. Stamps and Legality
======================

8.1 Stamps
----------

A stamp is the 16-bit count of ``core_clk`` cycles ``now``, which is zero in
the first cycle after the core domain leaves reset and counts up by one
every cycle. Stamps are compared by their difference modulo 2^16, and stamp
``a`` is earlier than ``b`` when ``b - a`` is nonzero with bit 15 clear. The
compare is right only while the two stamps lie less than 2^15 cycles apart.
Three mechanisms hold every compared stamp inside that range. The scrubber
settles old write stamps and expires old retire stamps (section 8.4), and
the timeout scan removes old requests from checking (section 8.9). The
oldest stamp still compared is then an issue stamp of at most 2^14 + 2^12
cycles plus the time of the scan (section 8.9), or a write or retire stamp
of at most 2^14 + 2^10 + 6,668 + 4 = 24,080 cycles, the visit interval and
the write-back of section 8.4. Both lie within 2^14 + 2^13 = 24,576 cycles,
which leaves 8,192 cycles of margin below 2^15.

8.2 Translations
----------------

A translation with issue stamp ``I``, return stamp ``R`` and status OK passes
when some version of its page satisfies every condition below.

* The version is live, and its entry equals the returned entry in all 28
  bits, with the valid bit set.
* Its write stamp is no later than ``R``, or it is settled.
* It is not retired, or its retire stamp is later than ``I``.

A request whose handshake falls in the same cycle as a shootdown completion
is ordered after the completion. The MMU must not return the invalidated
entry for it, and such a return fails because the retire stamp equals the
issue stamp and is not later.

A return with status FAULT passes when a live version whose entry has the
valid bit clear satisfies the last two conditions. A return with status
ERROR always fails. The history is written before memory (section 9.2), so
no entry that a correct MMU returns can predate its record.

8.3 Failures and Events
-----------------------

A failure sets ``xtrig_out``, counts in ``FAILS`` and is captured. The
failures are an illegal translation, an illegal fault, an error status, a
barrier out of order, a shootdown timeout and a request timeout. Every other
event is counted but never raises the trigger. The register interface gives
the counters (TLBX Interface, section 5).

8.4 Settled Bits and Expiry
---------------------------

The scrubber reads every history row through its own bank port in an
endless loop, row ``p`` no earlier than its slot, one slot every three
cycles, so with no waiting every row is visited every 6,144 cycles. It ages
the four versions of the row and writes the row back only when it changed
one, and before initialization has completed it writes every row back. It
sets the settled bit of a version whose write stamp is at least 2^14 cycles
old, and a settled write stamp counts as earlier than any return stamp. It
marks a retired version expired when its retire stamp is at least
2^14 + 2^10 = 17,408 cycles old. An expired version is never legal and may
be replaced. The requirement is a visit at least every 2^13 = 8,192 cycles
under any load. The scrubber runs in idle too.

Expiry waits for every return that can still match the version. The MMU
returns a request with ``R - I`` below 2^14 (TLBX Interface, section 9.1),
and a return reads its row at most D = 151 cycles after its handshake. At
most 8 returns are ahead of it in its lane, and each of the 9 row reads is
granted within 8 cycles, because the lanes alternate on a clash and forced
accesses land on one bank at most 3 times in 9 cycles, which gives 75
cycles. A translation does not wait for the barrier order, and a barrier
holds the returns behind it only while the park is full, until the other
lane has read its at most 9 earlier returns from the table, 76 cycles. The
allowance of 2^10 cycles covers D with margin.

The scrubber counts the cycles by which its next read is behind its slot.
At 64 cycles it goes first at the read-modify-write port that it shares with
the update engine. At 512 cycles it also takes any bank from the lanes, and
the update engine starts no read-modify-write until the scrubber is back
under 512. A row then takes two cycles against its three-cycle slot, and
the only stall is an engine write-back already holding the bank, at most 11
cycles, once. The lag is therefore at most 524 cycles, and a row is visited
at least every 6,144 + 524 = 6,668 cycles under any load, 1,524 cycles inside
the requirement.

8.5 Retire Bypass
-----------------

The retire of a version (section 9.2, step 5) is a read-modify-write that
can lag the completion by several cycles, so each generator has a pending
register that stands in for the retire until the row is written. The
generator offers the retire in the third cycle after the completion
handshake, and ``(page, slot, C)`` is loaded into its pending register at
the end of that cycle, whether or not the update engine is busy with other
work. Only the row write waits for the engine. The register holds the
retire until every lane read issued before the row write has sampled it,
which is one cycle past the write.

A lane samples the pending register of the page's own generator
(``page[1:0]``) in the cycle of its row read, and at edge 6 it treats a
matching slot as retired with retire stamp ``C``. A request issued in or
after the completion cycle returns in a later cycle and reads the row at
least four cycles after its return, so it always finds the register loaded.
A check therefore never compares a retire stamp older than the completion
that the MMU has already reported.

8.6 Barriers
------------

An agent has at most one barrier outstanding, from its grant until its
check below, and it issues on one request lane only, in order, so its
barrier order is the handshake order on that lane. A barrier fails when any translation that its agent issued before the
barrier (earlier issue stamp) returned later than the barrier (later return
stamp). A translation with the same return stamp as its barrier counts as
returned first.

Each lane counts a return with its agent at edge 3, once the OAT entry
gives its agent and kind, and within a lane this follows the order of the
return stamps. The kind that counts is the kind in the OAT entry, and the
kind bit of the return plays no part. A stray return, or the late return of
a timed-out request, is never counted. Translations never wait, so the
counts of the two lanes reach an agent in the order of their table reads,
which can differ from the order of their return stamps. For each lane the
agent keeps the return stamp of the last translation issued before its
barrier and counted since the barrier's issue. Such a translation returned
after the barrier's issue, so its stamp and the barrier's return stamp lie
less than 2^14 + D cycles apart (section 8.4). A translation reported as a
timeout is taken off the agent's counts at the report (section 8.9), so a
barrier checked after that report does not fail for it, and the report
raises the trigger instead.

A barrier is checked by its agent once every return of the other lane with
an earlier or equal return stamp has been counted. Its own lane counted its
earlier returns before it. The barrier fails when a translation issued
before it is still not counted, or when one was counted with a later return
stamp than the barrier's. A translation with the same return stamp is
therefore counted first, and one returned later than the barrier can be
counted before the check without hiding the failure.

The returns of the other lane that may still be uncounted are those in its
intake queue, and the lane compares the oldest return stamp there with the
barrier's. While that stamp is no later than the barrier's, the barrier
leaves the lookup buffer for the lane's one-entry park, and the returns
behind it go on. The flag is worked out from the other queue a cycle
ahead, so a return that has left that queue by then is counted before the
check. When the flag clears, the barrier takes the read stage in the next
cycle and is checked there. The read stage goes first to a refused history
read offered again, then to the barrier in the park, then to the head of the
lookup buffer. If a second barrier must wait while the park is full, it
waits at the head of the lookup buffer, and the returns behind it wait too,
until the other lane has counted its earlier returns. With no bank conflict
in either lane both lanes read the table in the cycle after each handshake,
so no barrier waits. The lane that holds the earliest return can always
move on, so the lanes cannot lock.

The agent registers the order a cycle after the check, and the lane takes it
into the match at edge 6. A barrier fails on status ERROR, and with OK or
FAULT it is judged by order alone. Its entry is not judged.

8.7 Stray Returns
-----------------

A return is stray when its tag is not outstanding or the tag has already
timed out. The lane finds this at the table read. A stray return never reaches the
history and is never a failure. It leaves the busy register unchanged,
except that the late return of a timed-out request frees its tag. It counts in
``STRAYS`` and is captured when ``CTRL.capture_stray`` is set. A B response
for an ID with no write outstanding is handled the same way.

8.8 Withdrawn Pages
-------------------

A write of a page table entry that gets an error response (SLVERR or DECERR)
leaves memory holding the old entry. The generator then skips the shootdown
and the retire, and the update engine marks every version of the page
withdrawn. A withdrawn page is neither mutated nor judged until the next
initialization. Its returns count in ``UNCHECKED``, and the error is counted in
``BERR`` and captured.

8.9 Timeouts
------------

A request must return with ``R - I`` below 2^14 (TLBX Interface, section
9.1). One that the timeout scan finds still outstanding 2^14 or more cycles
after its issue is a failure, and one that returns later but before the scan
reaches it is judged. The
table counts outstanding requests per 4,096-cycle window of issue (issue stamp
bits 14:12). At the start of each window, a nonzero count in the window five
windows back starts a scan of the table, which reports every request at least
2^14 cycles old, once, with the stamp of detection. A request is therefore
reported between 2^14 and 2^14 + 2^12 cycles after its issue, plus the time
of the scan. Its tag stays quarantined until its late return, which is then a
stray return, or until ``rst_n``.

The scan takes a tag as outstanding while its busy bit is set, no lane read
of it is releasing it in the current cycle or the two before, and it is in
neither intake queue. A return that has been handshaken but not yet read
from the table is in its lane's intake queue, so the scan leaves its tag to
the lane and moves on, and the return is judged. A return handshaken in
time was handshaken before the cycle of the age test, so from that cycle on
it is in a queue or is being read, and the registered queue compare shows it
from the step after, before the quarantine write. A return handshaken in the
cycle of the age test or later is past the bound. It is judged if it reaches
a queue before the quarantine write, and otherwise it is reported and its
return is stray, never both.

A shootdown whose completion is not in time by the rule of the TLBX
Interface, section 4.3, is a failure and is reported by its generator. The
generator then keeps its id busy and goes on waiting until the late
completion arrives or ``rst_n`` is asserted, so a late completion is never
taken for a later shootdown of the same generator. A late completion ends
the sequence with the retire of step 5 (section 9.2).

9. Generators and Initialization
================================

9.1 Initialization
------------------

Software starts initialization by writing ``CTRL.init_start`` after setting
``PT_BASE``, ``ASID``, ``VPN_HI`` and ``SEED``. The pass runs through the
four generators. Generator ``g`` owns the pages with ``page[1:0] = g``, 512
pages, and for each page it rewrites the history row, writes the entry to
memory, shoots the page down and waits for the completion. The row gets
version 0 in slot 0 as current, with write stamp ``now``, and slots 1 to 3
empty. Version 0 has ppn ``{13'b0, page}``, permissions read and write, and
the valid bit set. The shootdown of every page clears any translation that
the MMU still caches from before a reset, since the MMU is not reset with
the block. No shootdown, initialization's included, is issued until 2^13
cycles after ``rst_n`` releases. A shootdown issued before the reset has
completed by then (TLBX Interface, section 9.1), and its completion finds no
shootdown outstanding under its id, so it counts as a stray and cannot be
taken for a shootdown of initialization. Each generator writes its first
page during the wait and then holds its shootdown. An error response to an
initialization write withdraws the page as in section 8.8, and the page
counts as done for ``init_done``. ``STATUS.init_done`` is set when all 2,048
pages are done. ``STATUS.ready`` is set when initialization is done and 2^14
cycles have passed since ``rst_n`` released, and agents and generators start
only then.

9.2 Mutation Sequence
---------------------

A generator mutates only its own pages, so no two generators ever hold the
same page and the lock between generators needs no logic. The update engine
and the scrubber serialize per bank, since each read-modify-write owns its
bank from its read to its write. A generator picks a page from its LFSR under
``GEN_CFG.page_mask``, with bits 1:0 forced to its own number, and runs the
sequence below.

1. History update: a new entry becomes current in an empty or expired slot
   with write stamp ``now``, and the old current version becomes superseded.
   With no such slot the generator gives up the page and picks another.
2. AXI4 write of the entry to ``PT_BASE + 8*page``, and wait for its B
   response.
3. Shootdown request on ``mmu_inv_``, with the start stamp taken at the
   handshake.
4. Completion on ``mmu_inv_done_``, with its stamp ``C``.
5. History update: the superseded version becomes retired with retire stamp
   ``C``.

The new entry takes its ppn and permissions from the LFSR and has the valid
bit clear with probability 1/8. It always differs from every live entry of
the row, because the update engine changes ppn bits 23:22 until it does, and
at most three live versions leave one of the four values free. After a
sequence the generator waits ``GEN_CFG.gap`` times 16 cycles. A B error skips
steps 3 to 5 and withdraws the page (section 8.8).

The update engine runs one read-modify-write at a time. When several
generators wait for it, it starts them in turn, beginning with the
generator numbered one above the one it started last (generator 0 follows
generator 3, and after ``rst_n`` generator 0 comes first). A retire of step
5 waits for its generator's turn in the same way.

9.3 Parking
-----------

Agents issue only while ``CTRL.agents_run``, ``STATUS.ready`` and their
``AGENT_EN`` bit are set, and generators mutate only while
``CTRL.gens_run``, ``STATUS.ready`` and their ``GEN_CFG`` enable bit are
set. With ``CTRL.xtrig_stop`` set, a rising edge on ``xtrig_in`` parks both.
A stopped agent withdraws every request that it has been granted and that no
request port presents yet. The arbiter sees the stop one cycle after the
agent, and in one cycle it drops such requests from the slice, the relay,
the port queue and a port register that still waits for buffer room, and the
lane loads no request in that cycle. A withdrawn request is never handshaken
and is not counted in ``ISSUED``, and it gives back its credit, its place in
the agent's outstanding count, its barrier if it is one, and its tag. A
request that a port presents stays valid until its handshake. A generator is
parked only when it has no write or shootdown outstanding, so it finishes
its current sequence first. A generator whose shootdown timed out parks only
after the late completion or ``rst_n`` (section 8.9).

10. Throughput
==============

The requirement is two checks per cycle with no bank conflict, and at least
1.5 per cycle on the uniform random workload with generator traffic.

No bank conflict means that the two returns of a cycle fall in different OAT
banks and in different history banks, and that no update or scrub takes
either history bank. Both lanes then finish one check per cycle, 2.00 per
cycle in all. The allocator's writes use the other two OAT banks through the
write buffers, so they cost the lanes nothing.

On the uniform random workload the two tags of a cycle fall in one OAT bank
with probability 1/4 and the two pages in one history bank with probability
1/8. Each conflict costs the losing lane one cycle, which is 1/8 and 1/16 of
a cycle per check for each lane. The scrubber reads 2,048 rows every 6,144
cycles across eight banks and writes back only the rows that it changed,
which takes at most 1/24 (4.2%) of each bank's reads. A
mutation takes four bank cycles (two read-modify-writes), and at one
sequence per 200 cycles from each generator the updates take 1% of bank
cycles. Counting every scrub and update cycle as a lost lane cycle, which
overstates it because the lanes have priority at the banks, each lane needs

  1 + 1/8 + 1/16 + 0.042 + 0.010 = 1.24 cycles per check,

so the two lanes give 2 / 1.24 = 1.61 checks per cycle, with 7% margin over
1.5. Barriers are returns and checks like translations. With no bank
conflict no barrier waits (section 8.6), so barriers among the returns do
not change the rate or the trigger latency. The testbench measures these
figures, which are given in the table below.

==========================================  ===========  ========  ======================================
Figure                                      Requirement  Measured  Run
==========================================  ===========  ========  ======================================
``FIGURE peak_checks_per_kcycle``           2,000        2,000     ``test=peak`` in func-3
``FIGURE checks_per_kcycle``                1,500        1,655     ``test=workload`` in func-3
``FIGURE barrier_rate_checks_per_kcycle``   2,000        2,000     ``test=barrier_rate`` in bench-26
``FIGURE barrier_trigger_latency_cycles``   at most 9    7         ``test=barrier_latency`` in bench-26
==========================================  ===========  ========  ======================================

11. Floorplan
=============

11.1 Outline
------------

The outline is a 3:2 rectangle sized for 46% utilization, counting standard
cells and macros over the core. Utilization starts low because the read
buses from the banks to the lanes are bound by wiring, not by cells. The
sizes are derived below.

=========================  =========================  ==========
Item                       Basis                      Area (um2)
=========================  =========================  ==========
history macros             16 x 16.72 x 84            22,471.7
OAT and capture macros     6 x 16.72 x 42             4,213.4
macros                     sum of the two rows above  26,685.1
standard cells             first synthesis            8,790
core at 46%                (26,685 + 8,790) / 0.46    77,120
=========================  =========================  ==========

The standard-cell area is the figure of the first synthesis with 12 agents,
which replaces the planning estimate of 9,000 um2. A 3:2 core of
77,120 um2 measures 340 um by 227 um, which is rounded up to 342 um by
228 um, so the figures below use those sizes. The utilization at that size
is 45.5%.

The flow sizes the core from the netlist it places, at 46%, and the die adds
margins of 1.728 um to the west and east and 1.62 um to the south and north.
The outline limit of 80,500 um2 was fixed at RTL freeze from a die of
80,462 um2. Where a netlist that has grown since then would need a larger
die, the flow takes the largest 3:2 core whose die fits in the limit, and
utilization rises above 46%. The core then measures 343.01 um by 228.69 um
and the die 346.46 um by 231.93 um, 80,355 um2, one row short of the limit.
With the netlist of the barrier counts (section 8.6, 85,093 cells) the
standard cells take 9,981.5 um2 at the floorplan, and utilization is 46.74%.

11.2 Placement
--------------

A horizontal logic band, the spine, runs west to east through the middle of
the core. It holds, from west to east, the port registers and lane queues,
the OAT logic and allocator, the two check lanes, the history arbiter and
read buses, and the update engine. The history banks stand in two rows of
four, one above and one below the spine.

Each bank is a pair of ``fakeram_256x128`` macros whose pin edges face a
channel of 12 um between them, so a pair measures 2 x 16.72 + 12 = 45.4 um
by 84 um. The channel holds the bank's address and write-data fan-out and its
read-bus gating, and the read data enter the spine straight from it. The
read-data pins lie in the lowest 37 um of each macro's pin edge in R0, so
both rows turn them towards the spine. The macro orientations are given in
the table below.

=====  ==========  ==========  ===================================
Row    West macro  East macro  Read pins
=====  ==========  ==========  ===================================
north  MY          R0          at the south end, next to the spine
south  R180        MX          at the north end, next to the spine
=====  ==========  ==========  ===================================

Two rows of 84 um leave 228 - 2 x 84 = 60 um of height for the spine and
the halos. Four pairs take 4 x 45.4 = 182 um of the 342 um width, and the
rest holds the gaps between pairs, the west port and table logic and the
agents. The four OAT macros form two pairs of the same kind at the west end
of the spine, 42 um high, next to the return and request registers, with
their read pins towards the lanes. The capture pair sits near the south edge
beside the register file. The agents fill the east end, and their two
arbitrated request streams travel about 250 um west to the port registers
through register slices. The generators, the AXI writer and the shootdown
port sit between the north bank row and the spine, with register slices
towards the north and west pins.

The macros obstruct M1 to M4, so signals cross them on M5 to M7. Signals
route on M1 to M7, and M8 and M9 carry power only.

11.3 Pins
---------

Pins are placed by script on their edges in the order of the bus bits, on M4
and M6 on the west edge and on M5 and M7 on the north and south edges. The
clock and reset pins sit near the middle of the south edge, and the clock
pin lies below the gap between the two middle south bank pairs
(x = 176.3 um). The pin counts are
given below.

=====  ==============================================================  ====  ===========
Edge   Interfaces                                                      Pins  Edge length
=====  ==============================================================  ====  ===========
west   request and return lanes, shootdown, completion, cross-trigger  432   228 um
north  AXI4 write master                                               210   342 um
south  AXI4-Lite, phase, scan, clock and resets                        137   342 um
east   none                                                            0     228 um
=====  ==============================================================  ====  ===========

The west edge is the densest, at 0.53 um per pin, which is more than ten
tracks of M4 per pin.

12. Clocking
============

12.1 Structure
--------------

Every core sink sees the same stages from the ``core_clk`` pin: the root
multiplexer, a trunk that always runs, one tap cell and a local tree. The
first clock tree put each unit gate beside the root, so a gated unit that
spans the die had a whole-die tree after its gate, and the tree builder
padded every free branch and macro with delay buffers up to that depth. That
tree missed insertion (578.0 ps at SS) and skew (476.9 ps), and its delay
buffers took a quarter of the idle power (make-signoff-2). flow/cts.tcl now
builds the structure below with flow/clock_structure.tcl, which finds every
object by query.

The trunk starts at the root multiplexer beside the pin in the middle of the
south edge. A root buffer beside the multiplexer drives the trunk straight
north through the gap between the middle south bank pairs to the spine
buffer in the middle of the spine. The spine buffer drives a half-spine
buffer on each side, at the mean position of that half's tap columns, and
each half-spine buffer drives one column buffer for each of its columns. A
column buffer stands on the spine's middle line and drives the leg buffers
of its column's taps. Each leg buffer stands at its tap, so that the long
vertical wire of a column is driven by the column buffer and carries only
the legs' inputs, while the leg drives the tap cells beside it. The trunk
nets are clock nets held to M6 and M7, with a non-default rule of three
times the minimum width (0.096 um) and a spacing of 0.072 um, and all trunk
buffers are SLVT. The spacing is what the layers' spacing table asks beside
a wire that wide. With twice the minimum spacing (0.064 um) in the rule, the
ECO stage of make-signoff-8 routed a signal wire 0.064 um from the trunk,
which the router accepted and the sign-off routing check did not. M5 is left
out because it takes only rectangles, and on M5 at its minimum width the run
from the root buffer to the spine took 38 ps of wire (make-signoff-5e).
Global route may give up the rule on a net that does not fit, and it did so
on six of the trunk's nets in trial t1. The extraction rules hold one width
per layer, so the extracted figures give the wider wire no lower resistance
than a minimum-width one.

There are 40 tap points, and each sink takes the nearest. A bank-pair column
has two taps in the spine, at a quarter and three quarters of its height,
and one at each pair's clock pins, 4 um inside the die edge, where the
pair's channel has rows. The west and east ends, filled with logic over the
full height, have two tap columns each, inner and outer, with six taps per
column: two in each macro band and two in the spine.

Every clock gate, unit or leaf, stands at a tap. A gate is cloned at each tap
where it has registers, and the clones share the gate's enable and test
enable. A unit's enable is its clock request registered one cycle early in
one free flop. The clones are LVT ``ICG`` cells from the approved list, sized
from ``ICGx2`` to ``ICGx5`` for their load. The free sinks of a tap take a
tap buffer, sized for its load. No register sees a gate below its tap.

The local trees are built by flow/clock_structure.tcl itself, not by the
tree builder. Each tap cell drives one level of leaf buffers. Where a tap
cell would drive more than six leaves, or leaves spread over more than
60 um, it is copied at its tap, and the copies share its input, enable and
test enable. The leaves are shared among the copies by position, halved
along the longer side of their box until each part holds at most six and
spans at most 60 um. An ``ICGx5`` takes
48 ps into 20 fF at SS, so a gate and a level of branch buffers behind it
took 56 to 69 ps more than the leaf level alone in make-signoff-6, and the
largest tree at a tap set the padding of every other tree there. A
macro's clock pin (25 fF) takes a leaf of its own. The flops are first
split at any macro that lies between them, and then into compact groups by
halving along the longer side of their box. A group holds at most 16 flops,
or a sixteenth of the tap cell's flops where that is more, and spans at most
50 um of half perimeter. Each leaf stands at the centre of its group. A
leaf net that crosses a macro must route around it or over it, and in
make-signoff-7 such a leaf, with registers on both sides of a history
macro 24 um apart, held the latest core sinks. Every leaf, tap cell and leg is sized for the
load it drives, pins and estimated wire, at about 1.5 fF per unit of drive,
so that the stages have nearly equal delay. All trees of one tap are then
brought within 20 ps of the deepest one by delay buffers between a gate and
its tree, where they stop with the gate. A free tree gets no delay buffer,
so a tap buffer whose tree is early is made smaller instead, one size a
round, down to ``BUFx3``. Last, the legs are resized, from ``BUFx2`` to
``BUFx24``, towards equal arrival at the taps' deepest sinks. A leg that
overshoots the latest tap after a step down goes back up and stays there,
because the small sizes step by more than the 6 ps tolerance.

The ``lite_clk`` divider is clocked from the root multiplexer's output, ahead
of the trunk. Its tree hangs from the divider's clock buffer through its own
root multiplexer and a root buffer at the middle of its loads. The root
buffer drives leaves and the AXI4-Lite clock gates directly, and each gate,
moved to the middle of its registers, drives its own leaves. A cell of this tree
with more than twelve leaves drives them through branch buffers, six
leaves apiece, since its gates are not at taps. In shift the ``lite_clk`` root multiplexer selects the core
root, which then carries ``scan_clk``, so both trees start from the same
edge and the divider is bypassed. Taken from the ``scan_clk`` port instead,
the AXI4-Lite flops were clocked 328 ps ahead of the core flops at FF in
shift, and the sign-off run's shift mode missed hold on 249 endpoints
(signoff-t1). The lockup latch covers the lead of the lite tree in shift,
and ``scan_en`` opens every gate through its test enable.

12.2 Trunk Lengths
------------------

The segment lengths follow from the outline and the macros of section 11, as
the script finds them. The table gives them for the present floorplan.

====================================  ==============  ========================  ==========
Segment                               Length          Driver                    Layer
====================================  ==============  ========================  ==========
pin to spine buffer                   113 um          ``BUFx24`` root           M6 and M7
spine buffer to half-spine buffers    94 um           ``BUFx24``                M6 and M7
half-spine to column buffers          14 to 67 um     ``BUFx24``                M6 and M7
column buffer to its legs             15 to 108 um    ``BUFx24``                M6 and M7
leg to its tap cells                  < 5 um          ``BUFx2`` to ``x24``      M6 and M7
====================================  ==============  ========================  ==========

The column buffers stand on the spine's middle line at x = 21.3 and 57.5 um
(west end, outer and inner), 98.4, 148.1, 204.4 and 256.1 um (the pair
columns, at the middle of each pair's clock pins) and 293.7 and 327.3 um
(east end, inner and outer). A column and its taps keep 1.5 um clear of the
grid's M7 straps, which come in pairs every 10.8 um. The pair3 column's
pins lie at 254.1 um, on a strap pair, and there global route gave up the
trunk's rule and its layers in trial t1, so the column stands at
256.1 um. The half-spine buffers stand at x = 81.3 and 270.4 um, and the
spine buffer at x = 175.3 um above the pin. The longest
trunk path, from the pin to a pair's north clock pins through pair1, is
about 113 + 94 + 67 + 108 = 382 um. No tap stands at the middle of the
spine, so a sink there can lie about 42 um from its tap.

12.3 Budgets
------------

The targets are an insertion delay of at most 350 ps on the core tree and
420 ps on the divided tree, and a skew of at most 80 ps over every register
and macro sink of each clock, at SS with extracted parasitics. Insertion
counts from the ``core_clk`` pin. The functional constraints drive every
input port through a ``BUFx2`` cell, which stands for the top level's
driver, so the clock check takes the arrival at the pin's loads (39.7 ps at
SS) off every sink's arrival. The divider flop is the source of
``lite_clk``. Its timed paths are its own feedback, its clear from the
core reset synchronizer's release flops, clocked at a tap, and the launch
of the ``core_lite_phase`` flop. It is left out of the core skew figure as
the source of a clock, because every path into and out of it is timed in
both modes at SS and FF. The clock check reports the clear path's slack and
skew at SS and FF.

At the clock stage, with wires estimated at M5's resistance, the stages of
the latest core path take the figures below, each rounded (run cts-5, on
the placed database of make-signoff-3).

==============================================  ===========
Stage                                           Delay (ps)
==============================================  ===========
root multiplexer                                35
root buffer                                     30
113 um and the spine buffer                     60
94 um and a half-spine buffer                   55
a column buffer                                 45
column wire and leg buffer                      49
clone                                           32
padding behind the clone                        0 to 57
leaf buffer and wire                            36
total from the pin, latest path                 398
==============================================  ===========

The structure misses the insertion limit by about 50 ps at the clock stage.
The trunk takes about 270 ps from the pin to a tap cell's input, most of it
in the RC of the long segments at M5's resistance. The skew target is met at
the clock stage once padding is limited to gaps above 20 ps (clk-19,
77.1 ps). With sign-off parasitics the release run make-signoff-6 read
384.7 ps of core insertion and 84.8 ps of skew at SS, and 411.7 ps on the
lite tree.

With the trunk held to M6 and M7 and one leaf level behind every tap cell,
the clock stage estimates 316.4 ps and 52.1 ps, with clock wires at the
trunk's extracted RC (cts-10). Global route reads 340.1 ps and 65.5 ps, and
sign-off parasitics 352.0 ps and 71.7 ps, with 380.9 ps and 55.9 ps on the
lite tree (make-signoff-7). The estimate gives every clock net the trunk's
wire, while the leaf nets route on M2 to M4, so the clock stage reads 19 to
36 ps low on the latest sinks. The latest sinks, 352.0 ps, were registers of
agent 5 in the pair1 channel and in the gap east of it, on one leaf whose
net crossed a history macro, and its sinks spread over 14.9 ps. The other
sinks arrived by 344.4 ps. Leaf groups are now split at any macro between
their registers, and with that rule the clock stage estimates 315.2 ps and
50.9 ps (cts-11), global route reads 339.6 ps and 64.6 ps, and sign-off
parasitics 334.6 ps and 54.4 ps, with 390.1 ps and 66.4 ps on the lite tree
(make-signoff-8). The latest core sinks are now behind unit gate 16.

The divider also launches the ``core_lite_phase`` flop, clocked at a tap
about 300 ps later. That hold path is timed in both modes and repaired with
hold buffers.

Port registers must lie near the mean clock arrival, within 30 ps, because
the port budgets count from it.

13. Scan
========

Scan inserts 12 chains, stitched by location, whose lengths lie within 5% of
each other. The flop count is an estimate until synthesis, and at about
10,000 scan flops a chain holds about 830, which shifts in 8.3 us at
100 MHz. The reset synchronizers and the divider stay out of the chains, and
no chain ends on a synchronizer's first stage. The SRAM macros are not
scanned. A lockup latch is placed wherever a chain passes between the
``core_clk`` and ``lite_clk`` trees, because in shift both trees carry
``scan_clk`` with different insertion delays. The scan ports exist in the RTL
with ``scan_out`` tied low until scan insertion.

14. Power Grid and IR Drop
==========================

14.1 Grid
---------

The grid has M1 and M2 rails, straps on M5, M6 and M7, a macro grid over the
SRAMs' M4 supply pins, and straps on M8 and M9, which carry power only and
are denser over the bank rows.

14.2 IR Drop
------------

For the IR analysis each ``fakeram_256x128`` draws 3.0 mW and each
``fakeram_256x64`` 2.0 mW, active every cycle, which is 16 x 3.0 + 6 x 2.0 =
60 mW of macro power. A bank pair draws 6 mW over 45.4 um x 84 um =
3,817 um2, which is 1.6 W/mm2 over the bank rows, and the grid is sized for
that density. Standard-cell power is taken from the workload run.

The block is fed at points that model a bump array over it, with VDD and VSS
bumps each on a 50 um pitch and each bump fed over its pad footprint, not
over every top strap. Over the bank rows a 50 um by 50 um bump cell draws
about 3.9 mW, which is 5.6 mA on each rail at 0.70 V. The static drop must
stay within 3% of the supply on each rail, 21 mV at 0.70 V, measured from the
modelled bumps. The drop in the die's grid and package above the bumps is
outside this limit and belongs to the die's own share. The first power grid
run measures the drop.

14.3 Idle Power
---------------

Idle standard-cell power must stay at or below 15% of the full-load figure.
Idle means clocks running with agents and generators parked. Then only the
stamp counter, the scrubber, the port registers that hold their state and
the register file toggle, and the check group's gate stays closed
because the scrubber has its own bank port and row register. The
workload run gives the full-load activity and the parked run gives the idle
activity.

In idle these clocks run, each for its reason. The scrubber runs on free
taps with no unit gate, because it reads a row every three cycles to settle
old write stamps (review finding R1) and counts its lag in every cycle
(section 8.4). A unit gate held open would pass no clock in the flow's
static timing, which would leave the scrubber untimed. The stamp counter and the restart wait in the
idle unit are on free taps, because stamps must keep counting for that rule.
The AXI4-Lite front end runs on ``lite_clk``, because software reads the
counters and the capture buffer at any time. The port registers that hold
their state sit on free taps or behind leaf gates that open on their valid
bits. The trunk, the clock pins of the gate clones and the free local trees
run always. Anything else that toggles in idle is a fault.

The register file's fields, page-table settings and event counters are
loaded only on a write, an ``init_start``, an event, a counter clear or a
reset, so each sits behind a leaf gate that is closed in idle. The reset is
part of each load enable. A synchronous reset that only overrode the enable
would not reach the registers through a closed gate, so synthesis keeps such
registers off the leaf gates. That was the case up to make-signoff-5e, in
which 562 register-file flops were on free taps and took 0.57 mW of the
4.71 mW idle figure, because the counters loaded every cycle and every field
had a reset over its write enable. The rewritten register file was proven
equivalent to the former one by induction in Yosys (equiv_induct, 1,142 of
1,142 points), and synthesis then puts 551 of its 594 flops behind leaf
gates, against 32 before.

15. Resets
==========

15.1 What Each Reset Clears
---------------------------

Each domain has a reset synchronizer of non-scan flops with asynchronous
set and reset, two stages of ``core_clk`` for the core domain and three
stages of ``lite_clk`` for the AXI4-Lite domain. A synchronizer's output
asserts at once and releases on its domain's clock. A third synchronizer of
two ``core_clk`` stages samples ``rst_lite_n`` on its data input and is the
only path by which the core domain sees that reset. ``rst_n`` asserts it at
once, and after ``rst_n`` it is held until the divider clear. The AXI4-Lite
synchronizer asserts at once with either reset pin and is held while the
core-side synchronizer's output is asserted. Functional flops take a synchronous reset
from it, because ASAP7 scan flops have no reset pin. Only control state is
reset, and datapath registers are qualified by valid bits. Every ready and
valid output is gated by a reset signal of its domain, so it is low from the
moment a reset asserts, in a four-state simulation too, and no port accepts a
transfer while the logic behind it is in reset. The AXI4-Lite outputs use the
synchronizer's output. The AXI4 write master, the request and return lanes
and the shootdown port each have a one-stage copy of the core synchronizer's
output placed beside their pins, which asserts with ``rst_n`` and releases one
edge after the core domain. The port flops behind these outputs are cleared
by then, so the outputs equal the ungated flops in every cycle after the
release, and the copies add nothing to the minimum length.

``rst_n`` clears the whole core domain, the AXI4-Lite domain and every
register, including the busy register, so every tag is free again. In-flight
checks are dropped without a verdict, and a write or shootdown in flight is
forgotten. The SRAM contents survive and are rewritten by the next
initialization. After ``rst_n`` the agents and generators stay parked until
``STATUS.ready``, which is set when initialization has ended and 2^14 cycles
have passed since the release. Because the MMU is not reset with the block,
stale returns and completions can still arrive. A stale return is stray
until its tag is reissued. A stale completion is stray because no shootdown
is issued for 2^13 cycles after the release (section 9.1).

``rst_lite_n`` alone clears the AXI4-Lite front end only. The register
contents, the counters, the capture buffer and all traffic are unaffected.
The AXI4-Lite ready and valid outputs fall at once, and a register access in
progress gets no response. The front end passes a write to the register file
as a request toggle, which the register file takes at the next ``core_clk``
edge. The core side sees ``rst_lite_n`` two to four ``core_clk`` edges after
the pin falls, by the pin's delay of up to one cycle and whether its first
stage resolves late, so a write that had passed to the register file takes
effect whole. Until the core side releases, the register file takes no
request and the front end copies each acknowledge into its request flop, so
any other write is lost whole.

15.2 Release Sequence
---------------------

The release of ``rst_n`` proceeds as given below, counting the rising edges
of ``core_clk`` after ``rst_n`` rises.

=========  =====================================================================================
Core edge  Event
=========  =====================================================================================
1          first stage of the core synchronizer releases
2          core domain leaves reset, and ``now`` is zero in the next cycle
3          port reset copies release
3          return, completion and B ready outputs rise
4          first return, completion or B handshake can occur
4          divider cleared, which can only lengthen one low phase of ``lite_clk``
5          first rising edge of ``lite_clk``, at which the AXI4-Lite front end copies the register file's acknowledges
6          core-side AXI4-Lite synchronizer releases, and the register file takes requests from the next edge
7          first stage of the AXI4-Lite synchronizer releases
11         fourth rising edge of ``lite_clk``, after which the AXI4-Lite domain leaves reset
13         AXI4-Lite ready outputs rise
15         first AXI4-Lite handshake can occur
8,196      ``mmu_inv_valid`` can rise for the first time, 2^13 + 4 edges after the release
=========  =====================================================================================

``core_lite_phase`` follows the divider from edge 2 on, and it is 0 in the
cycle that ends with the clear, because that edge brings no rising edge of
``lite_clk``. The AXI4-Lite domain leaves reset on the fourth rising edge of
``lite_clk`` after the divider clear, three after the core-side synchronizer
releases. Requests and mutations wait for ``STATUS.ready``. After
``rst_lite_n`` rises alone, the core-side synchronizer releases on the
second to fourth ``core_clk`` edge, by the pin's delay and whether its first
stage resolves late, and the AXI4-Lite domain leaves reset on the third
rising edge of ``lite_clk`` after that release. Its ready outputs rise one
``lite_clk`` edge later, and the first handshake can occur one edge after
that.

15.3 Minimum Lengths
--------------------

A reset must stay asserted long enough for every clock, pipeline and
handshake that it clears. The derivation below counts ``core_clk`` cycles of
1.25 ns.

For ``rst_n`` the longest need comes from the units under unit gates.

1. Both synchronizers assert at once, so every ready and valid output falls
   with the pin, and the handshakes at the ports stop within the cycle.
2. Flops on the free clock, among them the intake queues, the request port
   registers and the root-gate enable flops, clear at the first ``core_clk``
   edge. The enable flops are forced to 1 in reset, so every unit gate is
   open from that edge on.
3. Flops under a unit gate, among them the lane pipeline of section 5.1,
   clear at the second edge. The lane pipeline is seven edges deep, but
   every stage has its own valid bit, so one edge clears it and a macro read
   in flight lands in a stage that is no longer valid.
4. The AXI4-Lite front end and its handshake with the register file are held
   in reset from the assertion until three ``lite_clk`` edges after the
   core-side synchronizer releases, which follows the divider clear
   (section 15.2), whatever the length of the pulse, so they set no bound on
   it.

``rst_n`` must therefore be held low for at least 2 ``core_clk`` cycles
(2.5 ns). The synchronizer adds two more edges after the release, which is
margin.

For ``rst_lite_n`` the front end's flops clear at the first rising edge of
``lite_clk`` after the assertion, which comes within 2 ``core_clk`` cycles.
The path from the pin to the core-side synchronizer's first stage is bounded
to one ``core_clk`` cycle and is nearly equal for both edges, so a pulse of
2 ``core_clk`` cycles covers one ``core_clk`` edge with its setup and hold
window, and the core side sees every reset of the minimum length.
A request from the front end to the register file is a toggle, which the
register file answers at the first ``core_clk`` edge after it sees it. A
transfer in flight when the reset asserts is therefore answered within one
``lite_clk`` cycle, well inside the cycles for which the synchronizers
hold the front end after the release, and while in reset the front end
copies the answer into its own request flop. The answer is thus discarded
and never taken by the next access. ``rst_lite_n`` must be held low for at
least 2 ``core_clk`` cycles (one ``lite_clk`` cycle, 2.5 ns). The testbench
applies both resets at these minimum lengths.

16. Model Checking
==================

16.1 Models
-----------

The ordering rules between the generators, the page table memory, the MMU
and the agents are model-checked with three Murphi models. ``make model``
runs them with the Rumur checker, stops each run after 300 seconds and fails
on any error, any cover property not reached or a timeout. The models are
not run in CI. The message model covers the messages between a generator,
the page table memory, the MMU and an agent. The pipeline model covers one
history bank cycle by cycle, with the update engine, the scrubber and both
check lanes from edge 4 to edge 7. The barrier model covers both check lanes
from edge 1 to edge 5 and the agents' barrier counts cycle by cycle. The
sizes and run figures in the table below were measured with 4 verifier
threads, in run model-2 for the first two models and when it was added for
the barrier model.

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - Model
     - Size
     - States
     - Time
   * - messages
     - 1 generator and page, 1 agent, 3 tags, 4 slots, 3 entry values,
       2 requests, 2 mutations, and one reset, write error or MMU fault
     - 1,744,603
     - 52 s
   * - pipeline
     - 1 bank and row, 2 slots, 2 lanes, 3 returns, 2 generator sequences,
       2 scrub visits, 4 busy cycles of the update engine, forced
       read-modify-writes and either read order
     - 2,380,295
     - 209 s
   * - barrier
     - 2 lanes with 4-entry intake queues and 3-entry lookup buffers, agent
       0 with 2 translations and a barrier, agent 1 with a barrier, returns
       in any order on either lane, and OAT and history conflicts in any
       cycle
     - 677,668
     - 108 s

16.2 Message Model
------------------

The generator runs initialization and mutation sequences on its page. It
updates the history, writes the entry over AXI, waits for the B response,
shoots the page down and retires the old version at the completion stamp.
Memory may answer one write with an error. The MMU holds a TLB that keeps
an entry until a shootdown invalidates it, and it walks memory on a miss.
It may complete shootdowns and return requests in any order, and it
processes each request no earlier than the cycle after its handshake. The
agent issues translations and barriers on its own request lane, and the MMU
returns them on either return lane, one return per lane per cycle. The
block can be reset at any point while the MMU keeps its requests,
shootdowns and TLB. The model holds only the order and equality of stamps,
and stamps that no comparison can still tell apart are merged after every
cycle.

Ghost state records, for every value that a page table entry has held, the
stamp of the first completion of a shootdown issued after the value left
memory. The model checks the properties below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Property
     - Check
   * - Data
     - A legal MMU never causes a failure verdict. A translation whose value
       left memory and whose shootdown completed no later than its issue
       always fails, unless the generator is writing that value again.
   * - Order
     - A barrier fails if and only if it is returned while a request that
       the MMU accepted earlier from the same agent is still outstanding at
       the end of that cycle.
   * - Ownership
     - The retire finds its slot still superseded after any scrubber visit.
       Memory never holds an entry that the history does not hold as a live
       version.
   * - Progress
     - From every state the generator returns to idle and every tag is
       freed. A lost completion ends in a shootdown timeout verdict, and a
       lost return in a request timeout verdict.

16.3 Pipeline Model
-------------------

In each cycle the lanes arbitrate for the bank first, and on a conflict the
loser wins the next cycle. A read-modify-write port owns the bank from its
read grant to its write. The port grants a scrubber write-back, then an
engine write-back, then either read, and a forced access may take the bank
from the lanes. The row that a lane reads at edge 4 is registered at
edge 5 and compared at edge 6 with the pending retire applied. The model
loads the pending register in the cycle after the completion handshake,
which is earlier than the block loads it (section 8.5), and holds it as
that section gives. The difference changes no verdict, because a return issued
in or after the completion cycle reads the row only after the block has
loaded the register, and an earlier request may still be given the old
entry. Other banks' work can keep the update engine busy. A
return is known by the version that its entry matches and by whether that
version's retire completed no later than its issue. A return issued after a
completion reaches the bank arbiter at least four cycles after the
completion. The model checks the properties below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Property
     - Check
   * - Data
     - No compare at edge 6 accepts a version whose retire completed no
       later than the issue. Every verdict equals the one that the history
       gives with each retire in effect from its completion.
   * - Ownership
     - Each write-back finds the row unchanged since its own read, so no
       update or scrub is lost, and only one read-modify-write holds a bank.
   * - Progress
     - From every state the lanes drain, the update engine and the scrubber
       go idle and the pending register clears.

16.4 Barrier Model
------------------

Each firing of the model's clock rule is one cycle of both check lanes and
both agents, with the registers of the RTL. A lane holds its four-entry
intake queue, the table read request worked out a cycle ahead, the lookup
register, the three-entry lookup buffer, the park with its wait flag, the
read stage with a refused history read offered again, and the count record
of edge 3. The wait flags compare the oldest return stamp in the other
lane's intake queue a cycle ahead, and the read stage goes first to a
refused read, then to the parked barrier, then to the buffer head
(section 8.6). An agent holds its issue record, event registers, outstanding
and older counts, barrier stamp, the late stamp of each lane and the order
register, which the row stage reads in the cycle after the check. A table
read takes the kind, agent and issue stamp from the OAT entry.

Agent 0 issues two translations and a barrier in any order on request lane
0, and agent 1 a barrier on request lane 1, each in any cycle. The MMU
returns any outstanding request from the cycle after its handshake, on
either return lane and at most one per lane in a cycle, while the intake
queue has room. In any cycle either lane can lose its table read while both
lanes read the table, and either lane or both can have a history read
refused. A translation leaves the model at its history read, and a barrier
at the row stage.

Stamps are the model's own cycle count. No compare mixes an issue stamp
with a return stamp, so each set is renumbered from 0 after every cycle
with its order and equality kept. A register that nothing reads before it
is loaded again is cleared, such as the order register after the row stage
and the barrier and late stamps while no barrier is outstanding, so that
states differ only in live values. Ghost state follows each request, and
for a barrier it holds the verdict that section 8.6 gives on the true
stamps, taken at the end of the barrier's return cycle. The model checks
the properties below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Property
     - Check
   * - Order
     - The order that the row stage reads for each barrier equals the rule
       of section 8.6. It is a failure exactly when a translation that the
       barrier's agent issued before it has a later return stamp, and a
       translation with the same return stamp counts as first.
   * - Wait
     - No barrier is checked while a return of either lane with an earlier
       or equal return stamp is still to be counted.
   * - Once
     - Each return is read from the table and counted once, and each barrier
       is checked and judged once. A table read never finds the lookup
       buffer full, and each intake queue holds its stamps in order.
   * - Progress
     - No state is reached in which every rule leaves the state unchanged
       (Rumur's stuttering deadlock detection). No input is forced, so a
       lock of the lanes ends in such a state once the agents and the MMU
       have nothing left to send. The state in which every request is
       judged and no agent has one left goes back to the start, so that it
       is not taken for a lock.
   * - Reach
     - The run fails unless a barrier is parked, a second barrier waits at
       the buffer head behind a full park (review finding E2), and both a
       failing and a passing order are read.

The model passes with the figures of section 16.1. Three switches at the top of the model each take one
part of the mechanism out, and each gives an error, as the table below
shows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Switch set to false
     - Error
   * - ``OTHER_LANE_WAIT``
     - A barrier is checked before an earlier return is counted. Agent 0's
       barrier returns on lane 1 in the same cycle as its translation, issued
       after it, on lane 0. Lane 0 loses its next table read, and the barrier
       is checked before the translation's count has reached the agent.
   * - ``LATE_STAMPS``
     - A barrier passes whose translation returned later. Agent 0 issues a
       translation and then its barrier. The barrier returns on lane 1 in
       the same cycle as agent 1's barrier on lane 0, and the translation
       returns on lane 1 a cycle later. Lane 0 loses its next table read, so
       agent 0's barrier waits in the park, and the translation is counted
       before the check.
   * - ``PARK_RECHECK`` (the park's wait flag is kept from its load)
     - Deadlock. A barrier that parks while a return with an earlier or
       equal stamp waits in the other lane's intake queue never leaves the
       park.

16.5 Rules Settled by the Models
--------------------------------

The rules below were settled while the models were written. Each is stated
in the section given.

1. A request handshaken in the cycle of a shootdown completion is ordered
   after the completion (section 8.2).
2. A generator keeps its id busy after a shootdown timeout until the late
   completion or ``rst_n`` (section 8.9).
3. No shootdown is issued until 2^13 cycles after ``rst_n`` releases, so a
   completion left from before the reset counts as a stray (section 9.1,
   case M5).
4. The pending retire register is loaded when the generator offers the
   retire after its completion, whether or not the update engine is busy
   (section 8.5, case P3).
5. A new entry differs from every live version of its row (section 9.2),
   and a withdrawn page is neither mutated nor judged (section 8.8).

16.6 Limits
-----------

The items below lie outside the models and are covered by the testbench.

* Write stamps, the settled bit and modulo aliasing. At message level every
  later return follows the history write, the pipeline model reduces stamp
  ages to an expiry age, and the barrier model keeps only the order of
  stamps.
* Two generators, several pages, several banks and more than two agents.
  The generators share no page and their pages fall in different banks, so
  they meet only at the shootdown port, the AXI IDs and the request ports of
  the update engine. A message model with two agents passed 10.7 million
  states before its liveness pass overran the 300-second limit, so the
  message and pipeline models were cut to one generator and one agent. The
  barrier model has one agent on each request lane, where the block has
  six.
* The rule that an update port that has waited 8 cycles takes the bank
  from the lanes. Returns are finite in the pipeline model, so the lanes
  always free the bank.
* The OAT write buffers (section 7.1). The message model writes the entry
  at the handshake, and a return can read it at once, which is what the
  buffer bypass gives. The barrier model reads the entry at the table read
  in the same way.
* The kind bit of a return. It was left out of the barrier model to keep
  the run inside the limit. The lanes carry it only into the capture record
  of a stray return, and the counts and checks take the kind from the OAT
  entry (section 8.6).
* Stray returns, timeouts and their counts at the report, withdrawn
  requests, the outstanding limit and resets, in the barrier model. Every
  return there is outstanding.
* The trigger latency. The barrier model checks order and progress, not
  the budget of section 5.2, so it reaches review finding E2 but does not
  measure it.
* The AXI4-Lite domain, ``rst_lite_n``, capture, the counters and the
  cross-trigger path.

The message model treats a completion that arrives after a shootdown
timeout as a stray and leaves the old version superseded. The block instead
retires the version at the late completion (section 8.9), so that path is
checked by none of the models.

The barrier model draws an OAT conflict whenever both lanes read the table,
not only when they read one bank, and lets either lane lose it, which
includes every conflict of the block. Its progress check finds a state
that never changes, but not a loop of two or more states that never
drains. No such loop is expected, because every request only moves
forward and the inputs are finite, but the check does not rule one out.

A second barrier of one agent is in no run of ``make model``. Its issue
record reloads the barrier stamp and clears the late stamps (review finding
E1). With ``AGENT_COUNT`` set to 1 and ``BARRIERS`` to 2, the barrier model
found no error in 26,238 states, apart from the cover of review finding E2,
which needs two agents. In that run the next barrier's handshake can follow
as soon as ``barrier_busy`` falls, which is earlier than the request path
allows.

16.7 Counterexamples
--------------------

Each case in the table below was found by setting one switch in a model
back to the behaviour from before the fix, and each has a testbench
scenario, given in the last column. The switches sit near the top of each
model. P3 also needs ``BUSY_BUDGET`` set to 8, and it runs fastest with
``RETURN_BUDGET`` 2 and ``SCRUB_BUDGET`` 0.

.. list-table::
   :header-rows: 1
   :widths: 6 16 39 39

   * - Case
     - Model switch set to false
     - Failing run
     - Testbench scenario
   * - M1
     - ``STAMP_AT_HANDSHAKE`` (the issue stamp is taken at tag allocation)
     - A translation is allocated at stamp 1 while ``mmu_req0_ready`` is
       low. The page's shootdown completes at 2 and the MMU keeps the TLB
       entry. The handshake follows at 2, and the TLB returns the retired
       entry. The check sees retire 2 later than issue 1 and passes it. In a
       second trace a translation and a barrier are allocated in the same
       cycle but handshaken in cycles 0 and 1. The MMU returns the barrier
       first, and the equal issue stamps hide the order fault.
     - Hold ``mmu_req0_ready`` low for 20 cycles with a translation of page
       P waiting. Complete P's shootdown during the stall, release ready,
       and have the MMU model return the old entry from a kept TLB entry.
       Reason 1 is expected. Repeat with a barrier queued behind the
       translation and returned first, and reason 4 is expected.
   * - M2
     - ``INIT_SHOOTDOWN``
     - Before a reset, a mutation writes v2 to page P. A request processed
       after the reset walks memory and caches v2. Initialization writes v1
       with no shootdown. After ``STATUS.ready`` the TLB returns v2, and the
       history holds only v1, so a legal MMU fails.
     - Mutate P to v2, assert ``rst_n`` with a translation of P still inside
       the MMU model, and let the model walk it after the reset. Run
       initialization and check that its shootdown of P clears the entry. A
       translation of P after ready must pass.
   * - M3
     - ``AXI_PORT_RESET``
     - A write accepted by the mesh stop before ``rst_n`` lands after it. Its
       B response is taken for initialization's write, and every later B
       response is shifted by one. A mutation then shoots down before its
       own write has landed, so the old value is retired and expired while
       memory still holds it.
     - Assert ``rst_n`` between the AW and W handshakes and the B response,
       with the memory model obeying the port reset. No stray B response and
       no failure after initialization are expected.
   * - M4
     - ``AGENT_OWN_LANE``
     - One agent issues translation X on lane 0 and barrier B on lane 1 in
       the same cycle, so both carry the same issue stamp. The MMU takes X
       first and returns B before X. X is not counted as older, and the
       barrier passes.
     - Agent ``a`` drives only lane ``a[0]``. Check that no two requests of
       one agent carry the same issue stamp, and return a barrier ahead of
       an earlier translation of its agent. Reason 4 is expected.
   * - M5
     - ``INIT_DRAIN``
     - A completion left from before ``rst_n`` is taken for
       initialization's shootdown of the page, and the generator moves on
       while the MMU may still hold the old TLB entry. Every later
       completion then closes the generator's next shootdown early, so a
       legal MMU fails after ready.
     - Leave a shootdown of generator 0 outstanding in the MMU model across
       ``rst_n``, complete it 200 cycles into initialization, and complete
       each later shootdown 300 cycles after its request. Have the MMU keep
       a TLB entry for the page until its own invalidation. No failure after
       ready and one stray completion are expected.
   * - P1
     - ``BANK_OWNERSHIP``
     - The scrubber reads the row and sets a settled bit. The update engine
       reads the same row before the scrubber writes back. The scrubber
       writes, then the engine writes its older copy, and the settled bit is
       lost. The same pattern loses a retire when the scrubber writes last.
     - Force a scrub visit and a retire of the same row within 3 cycles of
       each other, in both orders, and read the row back through a later
       check. The retire and the settled bit are both expected.
   * - P2
     - ``PENDING_HOLD`` (the stale retire stamp case)
     - The retire is written at the edge after lane 0's read of the row. The
       pending register clears with the write, so lane 0 compares the
       superseded row with no bypass and passes a request issued after the
       completion.
     - Land a return of page P on each cycle from 6 cycles before to 6
       cycles after the retire write of P, with the MMU returning the old
       entry for requests issued after the completion. Reason 1 is expected
       every time.
   * - P3
     - ``PENDING_AT_COMPLETE`` (the pending register is loaded when the
       engine accepts the retire), with 8 busy cycles
     - The shootdown completes while the update engine serves other banks.
       A request issued in the next cycle returns, reaches edge 6 six cycles
       after the completion and finds neither the pending register nor the
       retired row, so a stale translation passes.
     - Keep the update engine busy with initialization-size traffic from
       three generators. Complete a fourth generator's shootdown, then
       return a stale entry for a request issued in the next cycle. Reason 1
       is expected.
