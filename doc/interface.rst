.. ============================================================================
.. interface.rst  TLBX ports, records and registers
.. ============================================================================

##############
TLBX Interface
##############

1. Design at the Boundary
=========================

TLBX talks to four neighbours. The MMU under test takes translation requests
and barriers on two request lanes, gives back translations on two return
lanes, and takes shootdowns and reports their completion. The mesh stop
takes the page table writes over an AXI4 write master. A register master
configures the block and reads its results over AXI4-Lite. The die's debug
fabric takes the cross-trigger. The function behind the ports is given in the
TLBX Specification, sections 8 and 9.

Every input is registered before use and every output is driven from a
flop. Ready and valid outputs are also gated by their domain's reset, so
they are 0 from the moment a reset asserts. Every valid/ready port follows
the usual rule: a transfer takes place on a rising edge at which valid and
ready are both 1, and a valid output, once raised, holds its data unchanged
until its transfer. The block raises no valid output with ready as a
condition. Port delays count from the mean arrival of the port's clock at the
block's port registers, with a minimum of 0 ps.

2. Ports
========

2.1 MMU Request Lanes
---------------------

The two request lanes carry the agents' requests to the MMU. Agent ``a``
uses lane ``a[0]`` only. The lane ports are listed below, with ``N`` standing
for 0 and 1.

==============  ===  =====  ====  ========  ======  ============================
Port            Dir  Width  Edge  Clock     Delay   Use
==============  ===  =====  ====  ========  ======  ============================
mmu_reqN_valid  out  1      west  core_clk  440 ps  request present
mmu_reqN_ready  in   1      west  core_clk  440 ps  MMU takes the request
mmu_reqN_data   out  96     west  core_clk  440 ps  request record (section 3.1)
==============  ===  =====  ====  ========  ======  ============================

2.2 MMU Return Lanes
--------------------

The two return lanes carry translations back from the MMU. The MMU may
return any request on either lane.

==============  ===  =====  ====  ========  ======  ===========================
Port            Dir  Width  Edge  Clock     Delay   Use
==============  ===  =====  ====  ========  ======  ===========================
mmu_rspN_valid  in   1      west  core_clk  440 ps  return present
mmu_rspN_ready  out  1      west  core_clk  440 ps  block takes the return
mmu_rspN_data   in   80     west  core_clk  440 ps  return record (section 3.2)
==============  ===  =====  ====  ========  ======  ===========================

2.3 Shootdown and Completion
----------------------------

The shootdown port carries the generators' invalidations to the MMU, and the
completion port carries their completion back.

==================  ===  =====  ====  ========  ======  ==============================
Port                Dir  Width  Edge  Clock     Delay   Use
==================  ===  =====  ====  ========  ======  ==============================
mmu_inv_valid       out  1      west  core_clk  440 ps  shootdown present
mmu_inv_ready       in   1      west  core_clk  440 ps  MMU takes the shootdown
mmu_inv_data        out  64     west  core_clk  440 ps  shootdown record (section 3.3)
mmu_inv_done_valid  in   1      west  core_clk  440 ps  completion present
mmu_inv_done_ready  out  1      west  core_clk  440 ps  block takes the completion
mmu_inv_done_id     in   2      west  core_clk  440 ps  id of the completed shootdown
==================  ===  =====  ====  ========  ======  ==============================

2.4 Cross-Trigger
-----------------

The cross-trigger pair connects to the die's debug fabric.

=========  ===  =====  ====  ========  ======  =======================================
Port       Dir  Width  Edge  Clock     Delay   Use
=========  ===  =====  ====  ========  ======  =======================================
xtrig_out  out  1      west  core_clk  440 ps  a failure was found, held until cleared
xtrig_in   in   1      west  core_clk  440 ps  trigger from the fabric, synchronous
=========  ===  =====  ====  ========  ======  =======================================

2.5 AXI4 Write Master
---------------------

The AXI4 write master writes page table entries to memory through the mesh
stop. It has no read channels.

===========  ===  =====  =====  ========  ======  ===============================================
Port         Dir  Width  Edge   Clock     Delay   Use
===========  ===  =====  =====  ========  ======  ===============================================
axi_awvalid  out  1      north  core_clk  680 ps  write address present
axi_awready  in   1      north  core_clk  680 ps  mesh stop takes the address
axi_awid     out  2      north  core_clk  680 ps  generator number
axi_awaddr   out  40     north  core_clk  680 ps  byte address of the entry, ``PT_BASE + 8*page``
axi_awlen    out  8      north  core_clk  680 ps  always 0 (one beat)
axi_awsize   out  3      north  core_clk  680 ps  always 3 (8 bytes)
axi_awburst  out  2      north  core_clk  680 ps  always 1 (INCR)
axi_wvalid   out  1      north  core_clk  680 ps  write data present
axi_wready   in   1      north  core_clk  680 ps  mesh stop takes the data
axi_wdata    out  128    north  core_clk  680 ps  entry in both halves
axi_wstrb    out  16     north  core_clk  680 ps  0x00FF when ``awaddr[3]`` is 0, 0xFF00 when 1
axi_wlast    out  1      north  core_clk  680 ps  always 1
axi_bvalid   in   1      north  core_clk  680 ps  write response present
axi_bready   out  1      north  core_clk  680 ps  1 whenever the core domain is out of reset
axi_bid      in   2      north  core_clk  680 ps  generator number of the response
axi_bresp    in   2      north  core_clk  680 ps  OKAY, EXOKAY, SLVERR or DECERR
===========  ===  =====  =====  ========  ======  ===============================================

2.6 AXI4-Lite Slave
-------------------

The AXI4-Lite slave gives access to the registers of section 5. Its ports
run on ``lite_clk``, except ``core_lite_phase``, which is a ``core_clk`` output
that marks the phase of ``lite_clk``.

===============  ===  =====  =====  ========  =======  ================================================================
Port             Dir  Width  Edge   Clock     Delay    Use
===============  ===  =====  =====  ========  =======  ================================================================
lite_awvalid     in   1      south  lite_clk  1.25 ns  write address present
lite_awready     out  1      south  lite_clk  1.25 ns  block takes the write address
lite_awaddr      in   12     south  lite_clk  1.25 ns  byte address, bits 1:0 ignored
lite_wvalid      in   1      south  lite_clk  1.25 ns  write data present
lite_wready      out  1      south  lite_clk  1.25 ns  block takes the write data
lite_wdata       in   32     south  lite_clk  1.25 ns  write data
lite_wstrb       in   4      south  lite_clk  1.25 ns  byte strobes
lite_bvalid      out  1      south  lite_clk  1.25 ns  write response present
lite_bready      in   1      south  lite_clk  1.25 ns  master takes the write response
lite_bresp       out  2      south  lite_clk  1.25 ns  always OKAY
lite_arvalid     in   1      south  lite_clk  1.25 ns  read address present
lite_arready     out  1      south  lite_clk  1.25 ns  block takes the read address
lite_araddr      in   12     south  lite_clk  1.25 ns  byte address, bits 1:0 ignored
lite_rvalid      out  1      south  lite_clk  1.25 ns  read data present
lite_rready      in   1      south  lite_clk  1.25 ns  master takes the read data
lite_rdata       out  32     south  lite_clk  1.25 ns  read data
lite_rresp       out  2      south  lite_clk  1.25 ns  always OKAY
core_lite_phase  out  1      south  core_clk  440 ps   1 in the core cycle that ends with a rising edge of ``lite_clk``
===============  ===  =====  =====  ========  =======  ================================================================

2.7 Clock, Reset and Scan
-------------------------

The clock, reset and scan pins sit on the south edge. The resets are
asynchronous inputs, so their delay is bounded by a maximum-delay constraint
rather than a clocked budget. The scan ports are timed only in mode
``shift``.

==========  ===  =====  =====  ========  =======  ==========================================
Port        Dir  Width  Edge   Clock     Delay    Use
==========  ===  =====  =====  ========  =======  ==========================================
core_clk    in   1      south  none      none     800 MHz core clock
rst_n       in   1      south  none      none     block reset, active low
rst_lite_n  in   1      south  none      none     AXI4-Lite front end reset, active low
scan_clk    in   1      south  none      none     100 MHz shift clock, mode ``shift`` only
scan_mode   in   1      south  static    none     1 selects ``scan_clk`` at both clock roots
scan_en     in   1      south  scan_clk  1.25 ns  shift enable, opens every clock gate
scan_in     in   12     south  scan_clk  1.25 ns  chain inputs
scan_out    out  12     south  scan_clk  1.25 ns  chain outputs, 0 before scan insertion
==========  ===  =====  =====  ========  =======  ==========================================

3. Records
==========

Every record is listed from its least significant bit. Fields marked zero
are driven 0 by the block, and fields marked ignored are not read.

3.1 Request
-----------

A request (``mmu_reqN_data``) has the fields below.

=====  ======  ====================================================================
Bits   Field   Meaning
=====  ======  ====================================================================
9:0    tag     tag of the request, 0 to 1023, unique among the outstanding requests
10     kind    0 translation, 1 barrier
15:11  agent   agent number, 0 to ``NUM_AGENTS`` - 1
17:16  access  0 read, 1 write, 2 execute (3 is never sent)
33:18  asid    register ``ASID``
69:34  vpn     ``{VPN_HI[24:0], page[10:0]}`` for a translation, 0 for a barrier
95:70  zero
=====  ======  ====================================================================

3.2 Return
----------

A return (``mmu_rspN_data``) has the fields below.

=====  =======  =====================================================================
Bits   Field    Meaning
=====  =======  =====================================================================
9:0    tag      tag of the request that this return answers
10     kind     0 translation, 1 barrier
12:11  status   0 OK, 1 FAULT (the walk found an invalid entry), 2 and 3 ERROR
40:13  entry    translated entry (section 3.4), ignored for FAULT, ERROR and barriers
79:41  ignored
=====  =======  =====================================================================

The block takes the kind of a return from its own table, not from the
return. The kind in the return is used only for a stray return whose tag is
not outstanding.

3.3 Shootdown and Completion
----------------------------

A shootdown (``mmu_inv_data``) has the fields below. It invalidates the
translation of one page in the address space ``asid``.

=====  =====  ==============================
Bits   Field  Meaning
=====  =====  ==============================
1:0    id     generator number, 0 to 3
37:2   vpn    ``{VPN_HI[24:0], page[10:0]}``
53:38  asid   register ``ASID``
63:54  zero
=====  =====  ==============================

A completion carries only ``mmu_inv_done_id``, the id of the shootdown that
completed. Each generator has at most one shootdown outstanding, so the id
names it.

3.4 Entry and Page Table Entry
------------------------------

An entry is 28 bits and has the fields below. It is the payload of a return,
the low 28 bits of a page table entry in memory and the entry of a version
record in the history.

=====  ===========  ====================
Bits   Field        Meaning
=====  ===========  ====================
23:0   ppn          physical page number
26:24  permissions  ``{x, w, r}``
27     valid        1 for a valid entry
=====  ===========  ====================

The page table entry of page ``p`` is the 64-bit little-endian word at byte
address ``PT_BASE + 8*p``. Its bits 27:0 hold the entry and bits 63:28 are
zero. Initialization writes version 0 of page ``p`` with ppn
``{13'b0, p}``, permissions 3'b011 (read and write) and the valid bit set. A
mutation writes an entry whose ppn and permissions come from the generator's
LFSR and whose valid bit is clear with probability 1/8.

3.5 Capture Record
------------------

A capture record is 128 bits, read through ``CAP_DATA0`` to ``CAP_DATA3``,
and has the fields below.

======  ============  ========================================================================
Bits    Field         Meaning
======  ============  ========================================================================
3:0     reason        reason code, table below
4       lane          return lane (0 for records not from a lane)
14:5    tag           tag of the return or of the timed-out request
25:15   page          page of the request (0 for a barrier) or of the generator's sequence
30:26   agent         agent of the request
31      kind          kind of the request (of the return, for a stray return whose tag is
                      not outstanding)
33:32   status        status of the return, or ``axi_bresp`` for reasons 6 and 9
49:34   issue stamp   issue stamp of the request, or start stamp of the shootdown for reason 5
65:50   return stamp  return stamp, or the stamp of detection for reasons 5, 6, 7 and 9
93:66   entry         entry field of the return as received, in every lane record, or the
                      entry being written for reasons 5 and 6
95:94   generator     generator number for reasons 5, 6 and 9
127:96  zero
======  ============  ========================================================================

The stamp of detection is ``S + 2^13 + 1`` for reason 5, where ``S`` is the
start stamp, the stamp of the B handshake plus 2 for reason 6 and plus 1 for
reason 9, and the stamp of the cycle in which the timeout scan reports the
request for reason 7.

The reason codes are listed below. A failure sets ``xtrig_out`` and counts
in ``FAILS``. Fields that a reason does not name are zero, and for a
stray return whose tag is not outstanding the page, agent and issue stamp
are zero, because its table entry is not trusted.

====  ===========================  =======  ==================  ======================
Code  Reason                       Failure  Counter             Captured
====  ===========================  =======  ==================  ======================
1     illegal translation          yes      FAILS               always
2     illegal fault                yes      FAILS               always
3     error status                 yes      FAILS               always
4     barrier out of order         yes      FAILS               always
5     shootdown timeout            yes      FAILS and TIMEOUTS  always
6     write error, page withdrawn  no       BERR                always
7     request timeout              yes      FAILS and TIMEOUTS  always
8     stray return                 no       STRAYS              with ``capture_stray``
9     stray B response             no       STRAYS              with ``capture_stray``
====  ===========================  =======  ==================  ======================

A completion for an id with no shootdown outstanding counts in ``STRAYS`` and
is not captured.

4. Transfers
============

4.1 Requests
------------

An agent issues only while ``CTRL.agents_run``, ``STATUS.ready`` and its bit
in ``AGENT_EN`` are set, and while ``STATUS.xtrig_in_seen`` is clear or
``CTRL.xtrig_stop`` is clear. Each lane presents at most one request per
cycle. The issue stamp of a request is the stamp of its handshake cycle.
Requests of one agent leave on one lane in the order in which the agent
made them. An agent has at most one barrier outstanding, from its grant
until its order is checked, and at most ``AGENT_CFG.limit`` requests
outstanding. A request reported as timed out no
longer counts for its agent, against either bound. A tag is not reused until
its return has been taken and looked up.

4.2 Returns
-----------

``mmu_rspN_ready`` is 1 while the lane's four-entry intake queue has room, so
the MMU sees back-pressure only after four returns are waiting on one lane.
The return stamp is the stamp of the handshake cycle. A failing translation
sets ``xtrig_out`` at edge 7 of the TLBX Specification, section 5.1, when
neither lane meets a bank conflict, so the pin is 1 from the seventh cycle
after the handshake cycle. Barriers among the returns do not change this. In any case it is set within the limits of section 5.2 of
that document. Each judged return counts in ``CHECKS``.

4.3 Shootdowns
--------------

The port presents one shootdown at a time, chosen round robin among the
generators, and each generator has at most one outstanding. The start stamp
is the stamp of the handshake cycle and the completion stamp ``C`` is the
stamp of the completion's handshake cycle. ``mmu_inv_done_ready`` is 1
whenever the core domain is out of reset, so a completion is taken in the
cycle it is presented. No shootdown is presented until 2^13 cycles after
``rst_n`` releases (TLBX Specification, section 9.1). A completion with
``C - S`` below 2^13, where ``S`` is the start stamp, is in time, and one
with ``C - S`` of 2^13 or more follows a shootdown timeout, which is a
failure. The generator then keeps its id busy and goes on waiting, and a
completion that comes later still ends the sequence with the retire of step
5.

4.4 Page Table Writes
---------------------

The writer carries one write at a time. It raises ``axi_awvalid`` and
``axi_wvalid`` in the same cycle and drops each on its own handshake, and it
starts the next write only after both handshakes of the last. The ID is the
generator's number. A response with ``axi_bresp`` OKAY or EXOKAY lets the
generator go on to the shootdown, and SLVERR or DECERR withdraws the page
(TLBX Specification, section 8.8).

4.5 Register Access
-------------------

Each AXI4-Lite channel raises its ready for one ``lite_clk`` cycle and then
looks at the sampled valid in the next, so a channel accepts at most one
transfer every two ``lite_clk`` cycles and holds ready low while a transfer
of its kind is in progress. The write address and the write data are taken
in either order. A write is answered with ``lite_bvalid`` once the register
file has taken it, and a read with ``lite_rvalid`` once the register file has
returned the data. A write and a read can be in progress together.

4.6 Cross-Trigger
-----------------

``xtrig_out`` rises on a failure and stays high until software writes
``CTRL.xtrig_clear``. ``xtrig_in`` is a synchronous ``core_clk`` input, held
for at least one cycle. Its rising edge sets ``STATUS.xtrig_in_seen``, and
with ``CTRL.xtrig_stop`` set the agents and generators park while the bit is
set. ``xtrig_in`` never sets ``xtrig_out``. An ``xtrig_in`` held at 1 through
``rst_n`` counts as a rising edge at the release.

5. Registers
============

5.1 Map
-------

The registers are 32 bits wide at word addresses. Every access gets OKAY,
and a write changes only the bytes whose strobe is set. A
read of an unmapped address returns 0, and a write to it or to a read-only
register is ignored. Every read-write register resets to 0 on ``rst_n``, and
``rst_lite_n`` leaves the registers unchanged. The map is given below.

======  ==========  ======  ======================================================
Offset  Name        Access  Content
======  ==========  ======  ======================================================
0x000   ID          RO      0x544C4258
0x004   CTRL        RW      control bits (section 5.2)
0x008   STATUS      RO      status bits (section 5.3)
0x00C   PT_BASE_LO  RW      bits 31:3 of the page table base, bits 2:0 read 0
0x010   PT_BASE_HI  RW      bits 39:32 of the page table base in bits 7:0
0x014   ASID        RW      address space in bits 15:0
0x018   VPN_HI      RW      upper virtual page bits in bits 24:0
0x01C   AGENT_EN    RW      one enable bit per agent, bits ``NUM_AGENTS`` - 1:0
0x020   AGENT_CFG   RW      agent settings (section 5.4)
0x024   GEN_CFG     RW      generator settings (section 5.5)
0x028   SEED        RW      seed for every agent and generator LFSR
0x040   CHECKS      RO      translations and barriers judged
0x044   FAILS       RO      failures
0x048   STRAYS      RO      stray returns, stray B responses and stray completions
0x04C   UNCHECKED   RO      returns for withdrawn pages
0x050   BERR        RO      B responses with an error
0x054   TIMEOUTS    RO      request and shootdown timeouts
0x058   MUTATIONS   RO      sequences that reached step 5, none ended by a B error
0x05C   ISSUED      RO      requests handshaken on both lanes
0x060   NOW         RO      current stamp in bits 15:0
0x080   CAP_COUNT   RO      records written, 0 to 256
0x084   CAP_INDEX   RW      record to read in bits 7:0
0x088   CAP_DATA0   RO      bits 31:0 of record ``CAP_INDEX``
0x08C   CAP_DATA1   RO      bits 63:32 of record ``CAP_INDEX``
0x090   CAP_DATA2   RO      bits 95:64 of record ``CAP_INDEX``
0x094   CAP_DATA3   RO      bits 127:96 of record ``CAP_INDEX``, always 0
======  ==========  ======  ======================================================

Unused bits of every register read 0. ``PT_BASE + 8*2047`` must lie below
2^40.

5.2 CTRL
--------

The control register has the fields below. The bits marked pulse act when
written with 1 with ``lite_wstrb[0]`` set, and always read 0.

===  ==============  ======  =================================================================
Bit  Field           Access  Function
===  ==============  ======  =================================================================
0    init_start      pulse   starts the initialization pass and loads the LFSRs from ``SEED``
1    agents_run      RW      lets the agents issue
2    gens_run        RW      lets the generators mutate
3    xtrig_stop      RW      parks agents and generators while ``STATUS.xtrig_in_seen`` is set
4    capture_stray   RW      captures stray returns and stray B responses
5    xtrig_clear     pulse   clears ``xtrig_out`` and ``STATUS.xtrig_in_seen``
6    counters_clear  pulse   clears every counter from ``CHECKS`` to ``ISSUED``
===  ==============  ======  =================================================================

5.3 STATUS
----------

The status register has the fields below.

===  =============  ==============================================================================
Bit  Field          Meaning
===  =============  ==============================================================================
0    init_busy      initialization pass running
1    init_done      all 2,048 pages initialized
2    ready          ``init_done`` set and 2^14 cycles passed since the core domain left reset
3    xtrig_out      the state of ``xtrig_out``
4    xtrig_in_seen  a rising edge of ``xtrig_in`` since the last clear
5    agents_parked  no agent has a request waiting, and each is stopped or has nothing outstanding
6    gens_parked    every generator is stopped and idle, with no write or shootdown outstanding
7    capture_full   256 records held, later records are dropped
===  =============  ==============================================================================

A write of ``CTRL.init_start`` clears ``init_done`` and ``ready`` until the
new pass ends.

5.4 AGENT_CFG
-------------

The agent settings have the fields below and apply to every enabled agent.

=====  =================  ===============================================================================
Bits   Field              Function
=====  =================  ===============================================================================
7:0    issue threshold    an agent wants to issue in a cycle when an LFSR byte is below it, always at
                          255, and makes at most one request every second cycle
15:8   barrier threshold  a new request is a barrier when another LFSR byte is below it, never at 0,
                          and a translation while the agent's barrier is outstanding
26:16  page mask          page of a translation = LFSR bits AND mask
30:27  outstanding limit  at most 8 times this many requests outstanding per agent, 128 for 0
=====  =================  ===============================================================================

5.5 GEN_CFG
-----------

The generator settings have the fields below.

=====  =========  =======================================================================
Bits   Field      Function
=====  =========  =======================================================================
3:0    enable     one bit per generator
11:4   gap        a generator waits 16 times this many cycles after each sequence
22:12  page mask  page = LFSR bits AND mask, with bits 1:0 forced to the generator number
=====  =========  =======================================================================

5.6 Counters and Capture Readout
--------------------------------

The counters from ``CHECKS`` to ``ISSUED`` are 32 bits wide and wrap. They
are cleared by ``rst_n`` and by ``CTRL.counters_clear``.

A write to ``CAP_INDEX`` reads record ``CAP_INDEX`` out of the capture
buffer. ``CAP_DATA0`` to ``CAP_DATA3`` hold that record no later than 2
``core_clk`` cycles after the register file takes the write, so a read
issued after the write's B handshake returns it. After ``rst_n``,
``CAP_DATA0`` to ``CAP_DATA2`` are undefined until ``CAP_INDEX`` is written.
Only indices below ``CAP_COUNT`` hold records. Records are written from
index 0 in order of arrival and are kept until ``rst_n``. A record of a
return arrives one cycle after the return's verdict (TLBX Specification,
sections 5.1 and 7.3), so records of the two lanes are written in the order
of their verdicts, also when both wait while a write to ``CAP_INDEX`` holds
the buffer, and two whose verdicts fall in the same cycle are written lane 0
first. A record of a generator, the timeout scan or the writer is written
only when no record of a return waits. Such records pass one holding
register, which takes at most one record every two cycles. The writer and
each generator hold one record each and take a new one at the edge at which
the previous one is taken. While no record of a return waits, stray B
responses two or more cycles apart are therefore all captured, and so are
two in consecutive cycles. A record that finds its source still holding an earlier one,
such as the third of three stray B responses in consecutive cycles, is
dropped and still counted in its counter. A record of a return is dropped only
when 256 records are held, or when its lane's previous record still waits
behind a write to ``CAP_INDEX`` or a record of the other lane, so records of
one lane that arrive in consecutive cycles are all kept while the other lane
delivers none.

``CAP_COUNT`` stops at 256, and records 0 to 255 are never overwritten. A
record that is still waiting when the 256th is written is dropped, even a
record of a return that entered its lane slot before the buffer filled. A
dropped record still counts in its counter of section 3.5.

6. Operating Sequence
=====================

After ``rst_n`` the agents and generators are parked and neither the history
nor the page table is initialized. Software then runs the steps below.

1. Write ``PT_BASE_LO``, ``PT_BASE_HI``, ``ASID``, ``VPN_HI`` and ``SEED``.
2. Write ``CTRL.init_start``. The MMU sees one write and one shootdown per
   page, 2,048 of each. Software writes ``init_start`` only with
   ``STATUS.init_busy`` clear and the agents and generators parked.
3. Wait for ``STATUS.ready``.
4. Write ``AGENT_CFG``, ``AGENT_EN`` and ``GEN_CFG``, then set
   ``CTRL.agents_run`` and ``CTRL.gens_run``.
5. Read the counters, and on ``xtrig_out`` read the capture buffer.

The block takes ``PT_BASE``, ``ASID`` and ``VPN_HI`` at ``CTRL.init_start``
and loads the LFSRs from ``SEED`` at the same time. A value written later
reads back at once but takes effect at the next ``init_start``, so these
registers can be written while agents and generators run.

7. Where Requests Meet
======================

This section gives the outcome wherever two requests can meet on one
address or resource, or states that the order is free.

7.1 Two Returns for One Page in One Cycle
-----------------------------------------

The two lanes read the same history bank, so one lane waits one cycle, and
the lane that lost the last conflict wins. Each return is judged against the
row as it stands at its own read, and the two verdicts do not depend on each
other. The order is free.

7.2 A Return Racing an Update of Its Row
----------------------------------------

A bank serves one access per cycle, and lane reads go before the update
engine and the scrubber, except that an engine that the lanes have refused 8
times takes the bank for one cycle, and a scrubber 512 cycles behind its
slots takes it for its read and its write-back. The verdict does not depend
on whether the lane reads the row before or after a write of the update
engine or the scrubber, so the order is free. A new version has a write
stamp later than the return stamp of every return already taken, so it
cannot change their verdict. A retire is seen through the pending register
until every read issued before its write has sampled it. Settling changes
only write stamps that are already earlier than every return stamp in
flight. Expiry changes only versions retired at least 2^14 + 2^10 cycles
ago, which no return still to be checked can legally match (TLBX
Specification, section 8.4).

7.3 A Barrier Racing Translations of Its Agent
----------------------------------------------

A translation issued before a barrier counts as returned before it when its
return stamp is earlier than the barrier's or equal to it, whichever lanes
the two returns use. Returns in the same cycle on the two lanes thus count
with the translation first. A barrier is judged only once the other lane has
read every earlier or same-cycle return from the table, so neither lane's
stalls change its verdict. While it waits for that, the returns behind it go
on, except behind a second waiting barrier of the same lane (TLBX
Specification, section 8.6). A translation issued after the barrier is not counted against it.
The kind bit of a return plays no part in this order, so a wrong kind bit
changes neither a verdict nor the check rate.

7.4 Completions in the Same Cycle
---------------------------------

The completion port takes one completion per cycle. A completion in the same
cycle as a return of the page is seen by that return through its issue stamp
only. A version retired at ``C`` is legal for a request issued before ``C``,
and not for one issued in cycle ``C`` or later. Whether a completion is in
time follows section 4.3. A completion for an id with no shootdown
outstanding counts as stray and is otherwise ignored.

7.5 Tag Reuse
-------------

A tag is free again once its return has read the table, and a later return
of the same tag is then stray. When both lanes return the same tag in one
cycle, they meet on one OAT bank, the first to read the table is judged and
the other is stray. A tag that timed out stays busy until its late return,
which is stray, so it is never reissued while the MMU may still answer it.
``rst_n`` frees every tag, and section 7.6 covers the returns of the old use.

7.6 Stray Returns and B Responses after Reset
---------------------------------------------

The MMU is not reset with the block, so returns and completions of requests
issued before ``rst_n`` can arrive after it. A return is stray while its
tag is not reissued. The agents stay parked until ``STATUS.ready``, 2^14
cycles after the release at the earliest, so every tag is reissued only
after that time. No shootdown is issued for 2^13 cycles after the release,
so a completion of a shootdown from before the reset finds nothing
outstanding under its id and is a stray completion. A B response for an ID with no write outstanding is a
stray B response. Stray events are counted and, with ``CTRL.capture_stray``,
captured, and are never failures.

7.7 Register Writes Racing Traffic
----------------------------------

A change of ``agents_run``, ``gens_run``, ``AGENT_EN`` or ``GEN_CFG`` takes
effect at the next request or sequence. A change of ``AGENT_CFG`` applies to
requests made after it, and requests already made are still issued, also
above a lowered limit. A stopped agent withdraws every request that a
request port does not yet present, and a withdrawn request is never issued.
A request that a port presents no later than one cycle after the agent stops
stays valid until its handshake, and every outstanding request is still
judged. A generator finishes its current sequence before it parks. A clear
of ``xtrig_out`` in the same cycle as a new failure leaves ``xtrig_out``
set, and a clear of ``STATUS.xtrig_in_seen`` in the same cycle as a rising
edge of ``xtrig_in`` leaves the bit set. A counter event in the cycle of
``counters_clear`` may be counted or lost, so the order is free. A write of
``CAP_INDEX`` goes before a capture write in the same cycle, and the record
is written one cycle later. Records of the two lanes that wait together
behind such writes are still written in order of arrival (section 5.6). A
write and a read of the same register that are in progress together are
served in either order, and a read that must see a write is issued after the
write's B handshake.

7.8 Reset between AW and W
--------------------------

The writer raises AW and W together and holds each until its own handshake.
If ``rst_n`` asserts after one handshake and before the other, the block
forgets the write. The mesh stop is reset by ``rst_n`` too and completes or
discards every write that it has accepted before it leaves reset (section
9.2), so no half write can pair with a later one. A B response that arrives
after the reset is a stray B response.

7.9 The Cross-Trigger Input Racing a Failure
--------------------------------------------

``xtrig_in`` and ``xtrig_out`` are independent. A rising edge of
``xtrig_in`` in the same cycle as a failure sets both ``STATUS.xtrig_in_seen``
and ``xtrig_out``, and the failure is captured. With ``CTRL.xtrig_stop`` set,
parking stops new requests and mutations only, and returns still in flight
are judged and captured.

8. Ports in Reset
=================

While ``rst_n`` is asserted every ready and valid output of the block is 0,
and no port takes a transfer. While ``rst_lite_n`` alone is asserted the
AXI4-Lite ready and valid outputs are 0, and every ``core_clk`` port keeps
working. The edges at which each port can take its first transfer after a reset
are given in the TLBX Specification, section 15.2.

A register transfer in progress when a reset asserts gets no response. A
write whose request had reached the register file before the reset asserted
takes effect whole, and any other is lost whole. After ``rst_lite_n`` the
AXI4-Lite outputs stay 0 until the core side has released (TLBX
Specification, section 15.2). The AXI4-Lite slave forgets a write address or write data that it
took before the reset.

9. Requirements on the Neighbours
=================================

9.1 MMU
-------

The MMU is not reset with the block and must meet the requirements below.

1. It returns every request that it took exactly once, with the request's
   tag, on either return lane, with ``R - I`` below 2^14, where ``I`` is the
   issue stamp and ``R`` the return stamp. A return with ``R - I`` of 2^14 or
   more may be judged or reported as a timeout.
2. It translates ``vpn`` in address space ``asid`` through the page table
   entry of ``page`` at ``PT_BASE + 8*page``, as memory holds it.
3. It returns a barrier only after every earlier request of the same agent,
   in the order of the agent's lane, has returned, or in the same cycle.
4. It completes every shootdown exactly once, in time by the rule of
   section 4.3, and one completion per cycle at most. A request handshaken in
   the completion cycle or later must not return the invalidated entry.
5. It may return any request in any order otherwise, and it may hold
   ``mmu_reqN_ready``, ``mmu_inv_ready`` and ``mmu_rspN_valid`` low for any
   time.
6. After ``rst_n`` it returns every request that it took before the reset
   within 2^14 cycles of the release. A shootdown taken before the reset
   still completes within the bound of item 4, and so within 2^13 cycles of
   the release.

9.2 Mesh Stop
-------------

The mesh stop's AXI port is reset by ``rst_n`` and must meet the requirements
below.

1. Before it leaves reset it completes or discards every write that it has
   accepted, so no beat of a write from before the reset pairs with a later
   one.
2. It makes a write visible to the MMU's page walks before it returns the
   write's B response.
3. It returns one B response per write, with the write's ID.

9.3 Register Master
-------------------

The AXI4-Lite master runs at 400 MHz, aligned to ``lite_clk`` by
``core_lite_phase``. It must not assert ``rst_n`` or ``rst_lite_n`` while a
write is half transferred, or it must be reset by the same reset, because
the slave forgets a write address or data taken before the reset and would
pair the remaining half with the next write.
