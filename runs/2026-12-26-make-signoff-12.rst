.. ============================================================================
.. 2026-12-26-make-signoff-12.rst  Barrier counts, register names, new layout
.. ============================================================================

make-signoff-12
===============

make-signoff-12 lays out the RTL with the barrier counts of the TLBX
Specification, section 8.6, and the timeout scan's queue compare of section
8.9, with a synthesis that keeps every RTL register as a flop of its own
name. It is the first layout since the mends whose final netlist is to match
the RTL by the ``rtl`` check.

Barrier counts
--------------

With barriers on both lanes and no bank conflict, the former accounting
step stopped a lane's pipeline. A translation's row read waited while the
other lane held an earlier counted barrier in its lookup buffer or an
earlier return in its intake queue, a barrier at the head of the buffer
held the translations behind it, and each wait flag cost a further cycle.
The new bench runs, written from the documents, measured this on the RTL of
f441f29 (bench, 0711d76 on f441f29):

.. code-block:: text

   barrier_rate: 1838 returns taken per kcycle with 23 barriers and no bank conflict, below 2000 (lane 0 919, lane 1 919)
   barrier_latency: xtrig_out rose up to 12 cycles after a failing translation with no bank conflict, above 7, in 16 of 16 failures
   timeout_queue: tag 0 returned at R - I = 16383 was reported as a request timeout: TIMEOUTS +1, FAILS +1

Every return is now counted with its agent at its table read, in return
order within the lane, and no translation waits. Each agent keeps, per
lane, the return stamp of the last older translation counted since its
barrier's issue, so a translation counted before the check with a later
return stamp still fails the barrier. A barrier is checked once the other
lane's intake queue holds no earlier or equal return, and while it waits it
sits in a one-entry park beside the lookup buffer, so the returns behind it
go on. The timeout scan compares its tag with the tags of both intake queues
before the quarantine and leaves a match to its lane.

The table below gives the bench figures before and after. bench-26 is
``make bench`` at 0a1da83, 27 runs, all passed.

.. list-table:: Bench runs before and after the barrier counts
   :header-rows: 1

   * - Run
     - f441f29
     - bench-26
   * - ``test=barrier_rate``, checks per kcycle
     - 1,838
     - 2,000
   * - ``test=barrier_latency``, worst cycles to ``xtrig_out``
     - 12
     - 7
   * - ``test=timeout_queue``
     - reason 7 record for tag 0
     - no timeout, T judged and passed

The workload run read 1,650 checks per kcycle in bench-26, against 1,655 in
func-3 (0e09c49).

A mutant of the new stamp compare, with the late-stamp term held at 0, fails
``test=barrier`` and ``test=barrier_kind``, so the bench reaches the case in
which a later translation is counted before its barrier's check. The
agents' stamp registers and compares add about 400 cells to each agent.

The changed rules were reviewed from the requirements and the documents
alone, which gave findings E1 to E9 (doc/design_review.rst). E1, E3, E4, E5,
E8 and part of E9 are settled in the documents, and E1's register clear was
already in the RTL. E2, a second barrier that waits at the head of the
buffer while the park is full and holds the returns behind it when the
other lane is stalled, is not fixed, and neither are E6 (the park and the
counts are in no Murphi model) and E7 (no bound on the time of a scan).

Outline
-------

The netlist grew past the size at which the 46% rule fits the outline limit
of 80,500 um2, which was fixed at RTL freeze. The floorplan now keeps the
largest 3:2 core whose die fits the limit, the same 343.01 um by 228.69 um
core as make-signoff-11, and utilization rises to 47.16% at the floorplan.
The floorplan check and the utilization check follow the same rule. The
former utilization check fails on this floorplan (the rule gave a core of
346.032 um by 230.580 um) and the new one passes.

Final netlist against the RTL
-----------------------------

The ``rtl`` check failed on every layout since the mends. It can be run on a
synthesized database, which takes 4 to 6 minutes, and that was used to find
the cause. The synthesized netlists of commits on the path from abf7ceb to
f441f29 gave:

.. list-table:: rtl check on synthesized databases (rtl-bisect)
   :header-rows: 1

   * - Commit
     - Result
   * - abf7ceb (make-signoff-8)
     - pass, 6 of 6 items
   * - e3283d1 (barrier kind)
     - pass
   * - 225ce85 (capture slots)
     - pass
   * - f852807 (scrubber)
     - pass
   * - 1922508 (withdrawal, b630d91)
     - fail, 3 of 6 items

b630d91 made registers with a reset read bits that are constant by
construction but held in registers without one: the lane bit of an agent
number (agent ``a`` issues on lane ``a[0]``) in the request arbiter's queue,
and the lane bit of a tag in the table's in-flight list. Synthesis folded
such registers into constants, and equal registers into one flop, because
their initial value is undefined. The check pairs registers by name and
starts the RTL's unpaired copies from any value, so their readers differed,
and the failure spread through the request path to 2,823 registers.

.. list-table:: rtl check probes
   :header-rows: 1

   * - Probe
     - Netlist and RTL
     - Registers differ
     - RTL registers unpaired
   * - rtl-probe-1
     - placed database of make-signoff-12a, state encoding kept
     - 2,515
     - 230
   * - rtl-probe-2
     - synthesis of 0055deb, flops named after the flat RTL
     - 2,823
     - 156
   * - rtl-probe-3
     - the same netlist against RTL whose two readers ignore the lane bits
     - 1,847
     - 155
   * - rtl-probe-4
     - synthesis of d7c3006, every RTL register kept
     - 0 (pass, 11,028 of 11,028)
     - 0

Synthesis now names every flop after its register in the flat RTL and keeps
the state encodings (0055deb), which is the synthesis of make-signoff-12.
That alone leaves the check failing (rtl-probe-2). A synthesis that also
runs its optimization with don't-care values kept (d7c3006), so that no
register is folded into a constant or merged with an equal one, passes the
check on its synthesized database (rtl-probe-4). It keeps 517 flops (0.9%
of the cell area), most of them the duplicated and constant bits of the
AXI4 write data and strobes, and leaves the clock-gated share at 95.5%.

The runs
--------

.. list-table:: Layout runs of this revision
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - make-signoff-12a
     - 7830117, state encoding kept, former names
     - placement +2.5 ps, clock stage +20.9 ps and +14.6 ps; stopped in
       global route when the naming fix came
   * - make-signoff-12
     - 0055deb, flops named after the flat RTL
     - the layout of this revision, below
   * - make-signoff-13
     - d7c3006, every RTL register kept
     - placement -15.6 ps, clock stage +20.2 ps and +14.2 ps; global route
       failed with 431 overflow on M6 and M7 along the north edge

make-signoff-13 ended in global route:

.. code-block:: text

   M4              1439097        437395           30.39%             1 /  0 /  7
   M6              1481739        503753           34.00%             3 /  1 / 235
   M7              1505328         93056            6.18%             1 /  3 / 189
   Total          8566740       2258385           26.36%             5 /  4 / 431
   [ERROR GRT-0116] Global routing finished with congestion.

Its first global route had 1,504,989 um of wire against 1,478,202 um in
make-signoff-12, which routed with no overflow.
The overflow lies at y = 217 um, x = 193 to 243 um, over the north row of
history banks. The nets named most often in its congestion report are the
banks' read buses (``u_history.bank_rdata``, ``hist_rd_row``) and their
repeaters, so the kept flops crowd the wire-bound buses rather than
overflow on their own nets. A global route alone on the same database with
the M4 to M7 adjustment at 0.12 in place of 0.20 (grt-trial-13) still
overflowed by 278 (113 on M6, 164 on M7). There was no time for another layout in
this revision, so make-signoff-12 is its layout, and the synthesis and the
sign-off configuration were set back to 0055deb.

make-signoff-12 ran ``make THREADS=8 gds`` in a clone of 0055deb from 23:15
UTC, and its views were built after the files of 2426630 were pulled into
the clone, which change no stage input. The table below compares it with
make-signoff-11.

.. list-table:: make-signoff-11 and make-signoff-12
   :header-rows: 1

   * - Figure
     - make-signoff-11
     - make-signoff-12
   * - Cells after synthesis
     - 80,740
     - 85,212
   * - Utilization at the floorplan, placed
     - 46.04%, 49.05%
     - 46.74%, 49.92%
   * - WNS at placement (ideal clocks)
     - +6.4 ps
     - -7.9 ps (TNS -13.1 ps)
   * - Clock stage setup, hold
     - +21.3 ps, +15.0 ps
     - +20.2 ps, +15.0 ps
   * - Global route overflow, setup, hold
     - 0, +14.8 ps, +28.4 ps
     - 0, +9.1 ps, +26.5 ps (7,454 hold buffers)
   * - Detailed route
     - 25 min 45 s, 0 violations
     - 29 min 23 s, 0 violations, 18.6 GB
   * - ECO before, extracted
     - -10.6 ps, +2.2 ps
     - +45.3 ps, +1.6 ps
   * - ECO cells added, resized
     - 27, 28
     - 20, 0
   * - ECO nets routed again, wires put back
     - 51, 49
     - 39, 0
   * - ECO after, extracted
     - +22.8 ps, +10.2 ps
     - +45.3 ps, +7.8 ps

The global route kept the trunk rule on every net, with no GRT-0273.

.. image:: img/2026-12-26-make-signoff-12-final.png
   :width: 100%

The picture above is the final database of make-signoff-12, drawn by the
flow's picture script after the finishing stage.

Sign-off
--------

The sign-off command ran in the clone with the run's views copied into
views/ and the lock beside it (signoff-12, ``signoff run signoff/tlbx.toml
-j 8 --record``, about 3,200 s). It passed 25 checks, among them slack,
clocks, electrical rules, DRC, LVS, routing, crossings, equivalence, the
gate-level bench, coverage, mutants, rebuilt and the goals with the die of
80,355 um2, and left these:

.. code-block:: text

   PASS  slack        42 of 42 items passed   (setup +45.3 ps func SS, hold +11.5 ps func FF, +7.8 ps shift FF)
   PASS  lvs          7 of 7 items passed     (0 of 105853 signal nets open)
   OPEN  rtl          3 of 6 items passed     (46 outputs, 3056 registers, 2211 macro inputs differ)
   ERROR power        error run: the parasitics do not fit the layout (pin axi_wdata[68]:8 not found)
   ERROR ir           error run: the parasitics do not fit the layout (pin axi_wdata[68]:8 not found)
   FAIL  parasitics   SS: 286 of 105619 loaded nets have no or partial parasitics (unrouted or open?): axi_awaddr[10], ...
   SIGNOFF FAIL tlbx (not signed off): 25 passed; failed: power, ir, parasitics; open: rtl

The 286 nets are the output-port nets whose register's flop the synthesis of
0055deb names exactly like the port bit. Of the 520 output-port bits of the
final netlist, exactly 286 share their name with a flop. In the extracted
SPEF the port net and the flop are two entries of the name map, and the
reader takes the net's internal nodes (``axi_wdata[68]:8``) for pins of the
flop (STA-1652), so those nets are read with partial parasitics. LVS finds
no open net. The former naming, with a suffix on every flop, did not have
this collision, and make-signoff-11 passed all three checks. The fix is a
flop name that differs from its port bit's, together with the synthesis of
d7c3006, in the next layout. The three checks and rtl stand in
signoff/pending.

The project's own checks on the final netlist passed, except idle power:
the clock check with sign-off parasitics (below), the scan shift simulation
(12 chains, 1,131 cycles, 3,073 bits), the four-state reset simulation, the
LEF read-back and its self-test, the utilization check, the audit of every
stage and the other self-tests. The idle power script read 11.8% (3.565 of
30.325 mW), but its log held 5,980 warnings for SPEF lines that name pins
missing from the netlist, the same collision. The check now fails when any
such line is read, and it failed so on this run, which is the bad input it
was first seen to reject.

.. code-block:: text

   PASS  insertion: core_clk latest arrival 349.9 ps, limit 350 ps
   PASS  skew: core_clk spread 75.9 ps over 10366 sinks, limit 80 ps
   PASS  insertion: lite_clk latest arrival 388.7 ps, limit 420 ps
   PASS  skew: lite_clk spread 67.0 ps over 166 sinks, limit 80 ps
   PASS  gating: 10018 of 10510 flops behind a clock gate, synchronizers included, 95.3 %, minimum 90 %

The core insertion passes with 0.1 ps to spare. Its latest leaves were not
traced.

What was not run
----------------

No layout was made with the synthesis of d7c3006 beyond the failed global
route of make-signoff-13, and none with flop names apart from the port
bits. The park and the counts at the table read are in no Murphi model.
``make signoff`` was not run in one invocation: the views, the sign-off run
and the own checks ran after the later commits were pulled into the clone.
