.. ============================================================================
.. design_review.rst  Review findings, fixes and their tests
.. ============================================================================

##################
TLBX Design Review
##################

1. Findings
===========

Before any design work the plan was reviewed by reviewers who had no part in
it and had only the requirements and the plan. Each finding below was shown
with a failing case, and each has been fixed in the TLBX Specification. A
second review settled six more cases, S1 to S6, by decisions that are now
part of the specification and the TLBX Interface. Model checking found two
more, M5 and P3, whose counterexamples are given in the TLBX Specification,
section 16. Bench probes against the RTL found B1, and later B2 to B8 at the
ports of the laid-out block. After the first clock tree missed insertion,
skew and idle power, the clocking section was revised and reviewed twice
more by a reviewer with only the requirements and the plan: C1 to C4 on the
revised plan, and C5 to C9 on the structure as built (section 12 of the TLBX
Specification). The structure with the M6 and M7 trunk and tap-cell copies
was reviewed in the same way, which gave C10 to C15. The rules changed to
mend B2 to B8 were reviewed in the same way, which gave D1 to D7. The
barrier counts and the timeout scan's queue compare that mend D1 to D3 were
reviewed in the same way, which gave E1 to E9.

The table below lists every finding. The cover column names the testbench run
or flow run that covers it. Whether that run has been made, and its result,
is recorded in the runs table, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 36 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A page that no generator touches for 2^15 cycles has a write stamp that
       reads as later than a correct return's stamp modulo 2^16, so the check
       fails on a correct MMU.
     - serious
     - The scrubber sets a settled bit on every version whose write stamp is
       2^14 cycles old, and a settled write stamp counts as earlier than any
       return.
     - test=aging
   * - R2
     - Two checks per cycle need two OAT reads and two OAT writes per cycle on
       four single-port banks. With writes waiting for a free bank the rate
       fell to 1.73 checks per cycle with no conflict and 1.51 on uniform
       traffic.
     - serious
     - Each bank keeps its own free tags and a write buffer, lane reads always
       win, and each request lane draws tags from two banks of its own. The
       rate is 2.00 with no conflict and 1.61 on uniform traffic.
     - test=peak, test=workload
   * - R3
     - The pending retire was cleared at its row write, so a lane that read
       the row one cycle before the write compared the old row with no
       bypass and passed a stale translation.
     - serious
     - The pending register stays visible until every lane read issued before
       the row write has sampled it.
     - test=bypass
   * - R4
     - A translation and its agent's later barrier returned on different
       lanes, and a stall of the translation's lane let the barrier reach its
       verdict first, so a legal order failed.
     - serious
     - Every return passes its agent's count at one fixed edge of its lane,
       and a barrier waits until the other lane holds no earlier return. A
       translation returned in the same cycle as its barrier counts as first.
     - test=barrier
   * - R5
     - With ``lite_clk`` stopped in reset and only synchronous resets, the
       AXI4-Lite ready stayed high and the master completed a write that the
       block never took. The return ready stayed high until the first core
       edge in reset.
     - serious
     - Both clocks run through every reset, the divider is cleared once after
       ``rst_n`` releases, and every ready and valid output is gated by its
       domain's synchronizer, which asserts at once. The AXI4-Lite
       synchronizer has four stages.
     - test=resets
   * - R6
     - After a reset in mid-traffic the MMU returned tags whose table rows
       held stale or unknown data, and a freed and reissued tag could take the
       return of its old use, so verdicts were random.
     - serious
     - A return whose tag is not outstanding is counted and captured as stray
       and never reaches the table, the history or the free tags. Agents wait
       for 2^14 cycles after the release and the end of initialization.
       Stray B responses are handled the same way.
     - test=stray, test=resets
   * - R7
     - A write of a new entry failed with SLVERR, memory kept the old entry,
       and the shootdown still retired the old version, so every later
       correct walk failed.
     - serious
     - An error response skips the shootdown and the retire and withdraws the
       page from mutation and checking until the next initialization.
     - test=berr
   * - R8
     - A shootdown that never completed, or a page with no free slot, left a
       generator holding its page for ever with nothing reported.
     - moderate
     - A shootdown with no completion in 2^13 cycles is a failure, a
       generator that finds no free slot gives up the page, and a generator
       parks only with nothing outstanding.
     - test=dropped
   * - R9
     - The verdict registered at edge 7 and the trigger flop sat in the
       capture unit near the south edge, so ``xtrig_out`` rose at edge 8, or
       at edge 10 with both repeater stages, against a budget of 9.
     - moderate
     - A flop beside the west edge is set from both lanes in the cycle of the
       verdict, so the pin rises at edge 7.
     - test=stale
   * - R10
     - The core clock path from the south pin to a far corner, through root
       mux, root gate, trunk and leaf gate, came to about 380 ps against 350.
     - moderate
     - Every register sees at most one clock gate, and the trunk runs on M5
       to M7 with a non-default rule and SLVT buffers. The estimate is 333 ps
       with derate.
     - the first clock tree
   * - R11
     - A bank pair draws 6 mW over 3,817 um2, about 1.6 W/mm2, and with no M7
       straps the static drop came to 2.7% to 3.0% against a 3% limit.
     - moderate
     - M7 straps, denser M8 and M9 straps over the bank rows, and each
       modelled bump fed over its pad footprint.
     - the first power grid
   * - R12
     - The scrubber read rows through the lanes' arbiter and read bus, so the
       check group's root gate opened half of every idle cycle and the idle
       power target was out of reach.
     - moderate
     - The scrubber has its own bank port, row register and compare
       logic, and the check group's gate stays closed in idle. The paced
       scrubber of B7 runs in every cycle, so it now runs on free taps.
     - the idle power figure
   * - R13
     - In R0 and MY the read pins of the south bank row lay 47 um to 84 um
       from the spine, about 61 mm of extra read-bus wire.
     - moderate
     - The south row uses R180 and MX, so both rows turn their read pins to
       the spine.
     - the floorplan check
   * - S1
     - The OAT entry was written when the tag was allocated, before the
       request handshake, so a request held at the port by the MMU carried an
       issue stamp that was too early and a stale translation could pass.
     - serious
     - The issue stamp is the stamp of the handshake. The entry is written
       one cycle later through a two-entry write buffer per bank, and the
       lanes read the buffers as a bypass.
     - test=stall, test=stale, test=peak
   * - S2
     - Initialization wrote version 0 of every page but did not shoot it
       down, so after a reset the MMU still returned translations cached
       before it, and a correct MMU failed.
     - serious
     - Initialization shoots down every page after writing it.
     - test=resets
   * - S3
     - A reset between the AW and W handshakes made the block forget the
       write while the mesh stop kept the address, so the next write's data
       landed at the old address.
     - serious
     - The writer raises AW and W together, and the mesh stop is required to
       be reset by ``rst_n`` and to complete or discard every accepted write
       before it leaves reset.
     - test=resets
   * - S4
     - The phase output toggled on ``lite_clk``, which cannot tell the master
       on which of two ``core_clk`` edges ``lite_clk`` rises, and the phase can
       change at every ``rst_n``.
     - moderate
     - ``core_lite_phase`` is a ``core_clk`` flop that is 1 in the core cycle
       ending with a rising edge of ``lite_clk``, timed against 440 ps.
     - test=regs, test=resets
   * - S5
     - The page lock also shut out the scrubber, so a generator waiting on a
       slow shootdown could keep the scrubber from a row past its visit
       deadline, and a write stamp could age past the compare range.
     - serious
     - The lock excludes only other generators and initialization, and each
       read-modify-write of the update engine or the scrubber owns its bank
       from its read to its write. Generator ``g`` owns the pages with
       ``page[1:0] = g``, so the lock between generators needs no logic.
     - test=aging, test=dropped
   * - S6
     - An agent's requests could leave on either lane, so a translation and
       a barrier handshaken in one cycle on the two lanes had no defined
       order.
     - moderate
     - Each agent uses one request lane in order, so the barrier order is the
       handshake order on that lane, and a translation with the same return
       stamp as its barrier counts as returned first.
     - test=barrier
   * - M5
     - A shootdown completion left from before ``rst_n`` was taken for the
       completion of initialization's first shootdown under the same id.
       Every later completion then closed the generator's next shootdown
       early, so versions were retired before their shootdown had
       completed and a correct MMU failed after ``STATUS.ready``.
     - serious
     - No shootdown is issued for 2^13 cycles after ``rst_n`` releases, so
       a completion from before the reset finds nothing outstanding under
       its id and counts as a stray.
     - the message model, test=stray, test=resets
   * - P3
     - The pending retire register was loaded when the update engine
       accepted the retire. While the engine served other banks, a request
       issued just after the completion was compared with neither the
       pending register nor the retired row, and a stale translation
       passed.
     - serious
     - The pending register is loaded when the generator offers the retire
       after its completion, whether or not the engine is busy, and only
       the row write waits for the engine.
     - the pipeline model, test=bypass
   * - B1
     - A failing return on lane 1, then one on lane 0 a few cycles later
       and one on lane 1 the next cycle, while an access to ``CAP_INDEX``
       holds the capture buffer. Both lane slots then wait together, the
       capture unit takes them in turn between the lanes, and the lane-1
       record is written after the lane-0 record that arrived after it.
     - minor
     - The RTL now writes the older record first. An age bit, set at each
       slot load, marks which lane's waiting record entered its slot first,
       and two records that enter their slots in the same cycle are written
       lane 0 first. The specification now states the order of arrival and
       the same-cycle rule.
     - test=capture_order
   * - B2
     - The MMU returns a legal translation with the kind bit of a barrier,
       or a barrier with the kind bit of a translation. The lanes ordered
       their accounting by the kind bit of the return, so a legal barrier
       failed, an out-of-order barrier passed, and with 5% wrong kind bits
       the check rate fell to 1,334 and 1,305 per kcycle.
     - serious
     - The lanes order by the kind in the OAT entry. A translation waits
       for the other lane's earlier returns in its intake queue and earlier
       barriers in its lookup buffer, and a count meeting a barrier between
       edges 2 and 3 is held (TLBX Specification, section 8.6).
     - test=barrier_kind, test=rate_kind
   * - B3
     - Both request ports held by the MMU, then the agents stopped. The
       arbiter kept five granted requests per lane in its slice, relay and
       port queue and issued them after the stop, and ``agents_parked``
       read 1 while requests waited at the ports.
     - serious
     - A stop withdraws every granted request that no port presents yet,
       with its credit, count, barrier and tag, and ``agents_parked`` counts
       the requests in the arbiter and at the ports (TLBX Specification,
       sections 7.1 and 9.3).
     - test=stop_withdraw
   * - B4
     - Two failing returns on one lane one or two cycles apart. The lane's
       capture slot loaded only while empty and the capture gate's wake
       left out the slot load, so the second record was lost.
     - serious
     - A slot takes a new record at the edge that writes its previous one,
       and a slot load opens the capture gate (TLBX Specification, section
       7.3).
     - test=capture_lane
   * - B5
     - A read of ``CAP_DATA3`` after power-up and ``rst_n`` returned the
       readout register's unreset top word.
     - minor
     - ``CAP_DATA3`` reads the constant 0.
     - test=cap_high_word
   * - B6
     - A return at ``R - I = 2^14 - 1`` whose row read came several cycles
       after its handshake found its legal version expired by the scrubber,
       because expiry allowed nothing for that delay.
     - serious
     - Expiry waits until a retire stamp is 2^14 + 2^10 cycles old, which
       covers the bound of 151 cycles from a return's handshake to its row
       read (TLBX Specification, section 8.4).
     - test=expiry_bound
   * - B7
     - Every return on one history bank with generator 0 at gap 0. The
       scrubber was granted only while the update engine had no request
       and waited 8 cycles per access on the busy bank, so a sweep took
       about 17,400 cycles and an unsettled write stamp passed 2^15.
     - serious
     - The scrubber paces its loop at one row per three cycles and counts
       its lag. At 64 cycles it goes first at the shared port and at 512 it
       takes any bank, which bounds the visit interval at 6,668 cycles
       (TLBX Specification, section 8.4).
     - test=scrub_load
   * - B8
     - ``rst_lite_n`` falling in the cycle in which the register file
       executes a write. The asynchronous AXI4-Lite reset gated the
       register file's write enables directly, so part of a write could be
       taken or a flop could go metastable.
     - serious
     - The core side sees ``rst_lite_n`` only through a two-stage
       ``core_clk`` synchronizer, which holds the AXI4-Lite synchronizer,
       and a write that reached the register file takes effect whole (TLBX
       Specification, section 15.1).
     - test=lite_cut, four-state reset simulation
   * - C1
     - The end taps lay farther from the pin than the trunk budget allowed,
       and the bank pairs' clock pins sit at the die edge, so with equal
       legs the core insertion came to 354 to 372 ps against 350 ps.
     - serious
     - The trunk is budgeted to the farthest tap, with taps at the pairs'
       clock pins, and the root multiplexer is an SLVT cell. The
       strongest such multiplexer (``AO22x2``) gave a 138 ps slew on the
       114 um trunk, so a root buffer stands beside it.
     - clock check, cts-3 and make-signoff-3
   * - C2
     - With latency balancing off, a clone driving one 20-flop cluster
       arrived about 25 ps after its tap, and the tree to a pair's clock
       pins 137 ps after it.
     - serious
     - All trees of one tap are padded to within 20 ps of the deepest,
       with the padding between a gate and its tree. A finer tolerance of
       12 ps overshot the deepest tree by up to 25 ps (cts-5).
     - clock check, cts-3, clk-19 and make-signoff-5
   * - C3
     - A leaf gate under the free tree added a stage, so a port register
       behind it saw about 145 ps more than ``xtrig_out`` behind a capture
       clone, against a port skew limit of 62.5 ps.
     - serious
     - Every gate, unit or leaf, is cloned at each tap where it has
       registers. The clock check counts registers that see a gate below
       their tap, and must find none.
     - clock check (taps), sign-off clocks item
   * - C4
     - The divider was left out of the skew figure as having no timed path
       but its feedback, yet its clear is launched from a flop clocked about
       230 ps later.
     - moderate
     - The divider is left out as a clock-source sink with one incoming
       path, and the clock check reports that path's slack and skew.
     - clock check, cts-3 and make-signoff-3
   * - C5
     - By the stage figures of the clock stage, the latest core path is
       75 + 52 + 77 + 32 + 90 + 100 to 130 = 426 to 456 ps against 350 ps,
       and the specification gave no total.
     - serious
     - Partly fixed. The local trees are now the script's own, one leaf
       level or a branch and a leaf level, each stage sized for its load,
       the spine is split between two half-spine buffers and each leg
       stands at its tap. Counted from the pin, as the specification
       defines insertion, the clock stage went from 406.7 ps (cts-4) to
       399.9 ps (cts-5), still about 50 ps over the limit. The trunk's RC
       sets most of the rest, and the specification gives the new stage
       figures. The routed block read 384.7 ps at SS in make-signoff-6.
       With the trunk held to M6 and M7, one leaf level behind every tap
       cell and the columns clear of the M7 straps it reads 352.0 ps in
       make-signoff-7, 2.0 ps over the limit. With the leaf groups split
       at macros it reads 334.6 ps in make-signoff-8, within the limit.
     - clock check, cts-5, make-signoff-5, make-signoff-6, make-signoff-7,
       make-signoff-8
   * - C6
     - The specification gave one length for both tap columns of an end,
       so the farther column, at about 154 um from the spine buffer, was
       not budgeted, and no tap stands at the middle of the spine, where a
       sink can be 42 um from its tap.
     - moderate
     - The first part does not hold on the build: an end's column buffer
       stands at the middle of the end, 135 um from the spine buffer, and
       the legs reach both tap columns from there, within 110 um. The
       specification now gives every column's position. The gap at the
       middle of the spine is not fixed.
     - clock check, make-signoff-3
   * - C7
     - A 14 um leg cannot be slowed to match a 110 um one by sizing alone,
       and a free tree behind an SLVT tap buffer is never padded, so the
       earliest sink comes to about 371 ps against a latest of 456 ps.
     - serious
     - Fixed at the clock stage. With each leg at its tap, the column
       buffer drives the long wire and the legs are sized from ``BUFx6f``
       up, and the taps' inputs lie within 35 ps of each other. The skew
       came to 91.4 ps at SS in cts-5 and 77.1 ps in clk-19, whose padding
       tolerance the flow now uses. The routed figure was 84.8 ps at SS in
       make-signoff-6. The legs now go down to ``BUFx2``, and an early free
       tree's tap buffer is made smaller instead of padded, so the skew is
       71.7 ps at SS in make-signoff-7, within the limit.
     - clock check, cts-5, clk-19, make-signoff-6, make-signoff-7
   * - C8
     - In shift only the root multiplexer is common to both trees, so the
       lite tree still leads the core tree by the whole trunk after it, and
       the lockup latch covers only the chain hops.
     - moderate
     - The lite root buffer now adds a stage to the lite side. Hold in
       shift on the other endpoints is repaired by the flow, which times
       ``scan_clk`` after the tree, and is judged by the sign-off shift
       mode.
     - sign-off slack, shift mode, make-signoff-3
   * - C9
     - The ``core_lite_phase`` flop samples the divider, clocked at the
       root, from a tap about 300 ps later, a hold path that the clocking
       section did not list.
     - minor
     - The path is timed in both modes and repaired with hold buffers. It
       is now named in the clocking section.
     - sign-off slack, make-signoff-3
   * - C10
     - A register in the gap between the middle south pairs takes the pair1
       south tap, across a history macro that reaches the die edge. Routed
       around the macro on M1 to M4, the net from the tap to that register
       is 186 um instead of 34 um, and the plan's latest sinks, at
       352.0 ps, lie in that gap. Splitting the leaves at the macro moves
       the crossing from the leaf net to the tap cell's net.
     - serious
     - The leaf that crossed the macro held the latest sinks. Its eleven
       registers on both sides of the macro spread over 14.9 ps, while the
       gate copy's own net, which can cross the macro on M5 to M7, reached
       the leaf in the gap 3.8 ps after the leaf in the channel (308.0
       against 304.2 ps in make-signoff-7). Leaf groups are now split at
       any macro between their registers, and the core insertion is
       334.6 ps at SS in make-signoff-8. A tap in the gap is not built,
       and the placer is not held to the planned agent region, so agent 5
       has registers in the gap.
     - clock check, make-signoff-8
   * - C11
     - A gate copy with six leaves over 60 um drives 13 to 28 fF, against
       the 7.5 fF that the sizing rule gives an ``ICGx5``, so the gated
       stage takes more than the 32 ps in the stage table. The 60 um
       clause seems to have no effect, since leaves are shared among copies
       by count.
     - moderate
     - The largest gate is taken when the load is over the rule. With
       sign-off parasitics the gate copies took 20 to 48 ps from clock to
       gated clock at SS in make-signoff-7, and the insertion figure
       includes them. The leaves are shared among copies by position,
       halved along the longer side of their box until each part holds at
       most six and spans at most 60 um, which the specification now
       states. The stage table of cts-5 is kept as the record of that run.
     - clock check, make-signoff-7
   * - C12
     - The lite tree has no balance step, and a gate with branch buffers
       behind it takes 56 to 69 ps more than a free leaf, which with wire
       could reach the 80 ps skew limit.
     - moderate
     - Not changed. The lite skew was 55.9 ps at SS in make-signoff-7
       and 66.4 ps in make-signoff-8, and the sign-off command's port skew
       item passed in both (34.5 ps on the lite port registers in
       make-signoff-8). The specification now gives the lite skew figure.
     - clock check, sign-off clocks, make-signoff-7, make-signoff-8
   * - C13
     - The divider is left out of the core skew figure as a sink with one
       incoming path, yet it has its feedback, its clear and one outgoing
       path, and it is clocked about 250 to 320 ps before the core
       registers.
     - moderate
     - The wording is corrected. The divider is the source of
       ``lite_clk``, and every path into and out of it (its feedback, its
       clear from the reset synchronizer and the ``core_lite_phase``
       launch) is timed in both modes at SS and FF, so its early clock is
       judged by their slack. A gated core clock in place of the divider
       would change the clocking of the plan and was not taken.
     - sign-off slack, clock check, make-signoff-7
   * - C14
     - The extraction rules give the trunk's triple-width wire the
       resistance of a minimum-width wire, so the legs are balanced to a
       difference of about 16 ps that is about 5 ps in the drawn wire,
       and a trunk net that global route takes off its rule is timed the
       same way.
     - moderate
     - Not fixed, and listed as a weakness in the specification. Global
       route kept the rule on every trunk net in make-signoff-7 and
       make-signoff-8, which their global-route logs show. The stage does
       not fail when it gives the rule up.
     - not covered
   * - C15
     - Figures that disagree: the stage table sums to 399 ps, the pair3
       column is 13.7 um from its half-spine buffer, outside the range
       given, the trunk rises east of the middle of the south edge, and
       the group size rule reads two ways.
     - minor
     - Corrected in the specification. The stage figures are rounded, the
       half-spine buffers and the range follow the build, the pin stands
       below the gap between the middle south pairs, and a group holds at
       most 16 flops, or a sixteenth of the tap cell's flops where that is
       more.
     - none needed
   * - D1
     - Both lanes take a return every cycle with no bank conflict, and
       lane 1 returns barriers of two agents in cycles 5 and 7. The
       barrier's wait for a same-stamp translation of lane 0 and lane 0's
       waits for the barriers in lane 1's lookup buffer put a translation
       returned in cycle 10 at its accounting step at its edge 8, so a
       failure would raise ``xtrig_out`` 11 cycles after the return.
     - serious
     - Fixed in the TLBX Specification, section 8.6. Every return is
       counted at its table read and no translation waits. An agent keeps
       the return stamp of the last counted older translation of each lane,
       and a barrier that must wait for the other lane waits in a park
       beside the lookup buffer.
     - test=barrier_latency
   * - D2
     - The traffic of D1 with barriers drawn at random. A cycle model of
       the accounting rules gives 1.905, 1.678 and 1.463 checks per cycle
       with no bank conflict at barrier shares of 1/64, 1/16 and 1/8.
     - serious
     - Fixed with D1. With no bank conflict both lanes read the table in
       the cycle after each handshake, so no barrier waits and no return
       is held.
     - test=barrier_rate
   * - D3
     - A request issued in the last cycle of a timeout window and returned
       legally at ``R - I = 2^14 - 1`` waits two or more cycles in the
       intake queue. The timeout scan of the next window reports it as a
       request timeout, and the lane then counts it as stray.
     - serious
     - Fixed in the TLBX Specification, section 8.9. The scan compares its
       tag with the tags of both intake queues before the quarantine and
       leaves a match to its lane.
     - test=timeout_queue
   * - D4
     - ``rst_lite_n`` reaches the core-side synchronizer through a path of
       up to one cycle, so the core side can see it two to four edges
       after the pin, not two or three as stated, and the release figures
       were short by the same edges.
     - moderate
     - Corrected in the TLBX Specification, sections 15.1 and 15.2, and
       the integration notes.
     - test=lite_cut
   * - D5
     - The register interface said that records of one lane in consecutive
       cycles are all kept, which fails while the other lane delivers
       records too.
     - minor
     - Corrected in the TLBX Interface, section 5.6.
     - test=capture_lane
   * - D6
     - Section 8.1 used a visit interval of 6,672 cycles where section 8.4
       derives 6,668.
     - minor
     - Section 8.1 now counts 6,668 cycles and 4 of write-back.
     - none needed
   * - D7
     - The register interface said a scrubber behind its pace takes a bank
       for one cycle, where it takes it for its read and its write-back.
     - minor
     - Corrected in the TLBX Interface, section 7.2.
     - none needed
   * - E1
     - A translation of an agent counted long before the agent's next
       barrier leaves its return stamp in the agent's register, and after
       2^15 cycles the stamp compare reads it as later than the barrier's
       return, so a legal barrier fails.
     - serious
     - The registers are cleared when the barrier is issued, so only
       translations counted since then are compared. The TLBX
       Specification, section 8.6, now says so and bounds the compare.
     - not covered
   * - E2
     - Lane 1 is held by an engine write-back for 11 cycles. Lane 0, with
       no conflict of its own, returns two barriers and then a failing
       translation. The first barrier parks, the second finds the park
       full and waits at the buffer head, and the translation raises
       ``xtrig_out`` about 17 cycles after its return.
     - serious
     - Not fixed. A park with one entry per agent of the lane and a path
       of its own to the verdict would remove the hold. The TLBX
       Specification, sections 5.2 and 8.6, and the TLBX Interface,
       section 7.3, now state the hold. The budget holds with no bank
       conflict in either lane.
     - not covered
   * - E3
     - The plan did not say when a barrier stops being outstanding. If
       that were its count at the table read, the agent could issue a
       second barrier before the first is checked.
     - moderate
     - A barrier stays outstanding until its check (TLBX Specification,
       section 8.6, and TLBX Interface, section 4.1).
     - not covered
   * - E4
     - The plan did not define the scan's outstanding test, so a return
       read from the table in time but whose tag is still busy for two
       edges could be reported.
     - serious
     - The TLBX Specification, section 8.9, gives the test: busy, not
       being released by a lane read in the cycle or the two before, and
       in neither intake queue. test=timeout_queue covers the queue part
       only.
     - not covered
   * - E5
     - A return handshaken in the cycle of the scan's age test could be
       both judged and reported.
     - minor
     - Section 8.9 states the order: judged if it reaches a queue before
       the quarantine write, otherwise reported and stray.
     - not covered
   * - E6
     - The park, the counts at the table read and the wait for the other
       lane are in neither Murphi model.
     - moderate
     - A third Murphi model, the barrier model of the TLBX Specification,
       section 16.4, runs both lanes and two agents cycle by cycle with
       conflicts in any cycle. It passes with 677,668 states: every order
       follows section 8.6, no barrier is checked before an earlier return
       is counted, and no state locks. It reaches a second barrier held
       behind a full park (E2). Section 16.6 lists what it leaves out.
     - ``make model``, barrier model
   * - E7
     - No section bounds the time of a scan, on which the stamp range of
       section 8.1 rests.
     - minor
     - Not done.
     - not covered
   * - E8
     - The plan did not say how a barrier is judged when an earlier
       translation of its agent was reported as a timeout before the
       barrier's check.
     - minor
     - Section 8.6 now states that the barrier does not fail for it and
       that the report raises the trigger.
     - none needed
   * - E9
     - Rules stated in more than one place, the read stage's priority not
       given, and edge 3 calling the tag released where section 7.1 keeps
       it busy for two edges.
     - minor
     - Section 8.6 gives the read stage's priority and section 5.1 the
       release decision. The repeated statements of the same-stamp rule
       and of the kind bit in the TLBX Interface remain.
     - none needed
