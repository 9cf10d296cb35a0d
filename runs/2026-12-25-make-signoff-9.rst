.. ============================================================================
.. 2026-12-25-make-signoff-9.rst  Port-level function faults mended, new layout
.. ============================================================================

make-signoff-9
==============

Seven faults were found at the ports of the laid-out block (review findings
B2 to B8). Each was mended at its cause, each has a bench run that fails on
the RTL of ae566b3 and passes after the mend, and the block was laid out
again from synthesis in one run.

The faults and their mends
--------------------------

The table below gives each fault, its cause, the mend and the bench run
that shows it. The failing lines were printed by each run on the RTL of
ae566b3.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Finding
     - Cause
     - Mend
     - Run on ae566b3
   * - B2
     - The check lanes ordered their accounting by the kind bit of the
       return, not the kind in the OAT entry.
     - b94a10b: the kind comes from the table. A translation waits for
       earlier returns in the other lane's intake queue and earlier
       barriers in its lookup buffer, and a count meeting a barrier between
       edges 2 and 3 is held.
     - barrier_kind: ``FAILS rose by 5 over 20 barriers with kind bit 0 that
       returned ahead of a translation of their agent``; rate_kind: ``1410
       checks per kcycle with no bank conflict and 5% other kind bits,
       below 2000``
   * - B3
     - A stop cleared only the agent's own request register, and granted
       requests waited in the arbiter's slice, relay and port queue.
     - b630d91: a stop withdraws every granted request that no port
       presents, with its credit, count, barrier and tag; agents_parked
       counts them.
     - stop_withdraw: ``STATUS.agents_parked set while both ports still
       show a request``
   * - B4
     - A capture slot loaded only while empty, and the capture gate's wake
       left out the slot load.
     - 4c1d1c3: a slot reloads at the edge that writes its record, and a
       slot load opens the gate.
     - capture_lane: ``CAP_COUNT rose by 2 in a burst of 4 failures on lane
       0 at gap 1``
   * - B5
     - CAP_DATA3 returned the unreset top word of the readout register.
     - a6faa9e: CAP_DATA3 reads the constant 0.
     - cap_high_word: ``CAP_DATA3 after power-up reads 9318a308``
   * - B6
     - The scrubber expired a retired version at 2^14 cycles, with no
       allowance for the delay from a return's handshake to its row read.
     - 8011ad1: expiry at 2^14 + 2^10 cycles, against a bound of 151
       cycles on that delay.
     - expiry_bound: ``capture 0 (reason 1 lane 0 tag 8 page 0 ...): not
       expected``
   * - B7
     - The scrubber was granted only while the update engine had no
       request, and waited 8 cycles per access on a busy bank.
     - 8011ad1 and 430960d: a paced loop with a lag counter; at 64 cycles
       late it goes first at the shared port, at 512 it takes any bank.
     - scrub_load: ``FAILS reads 209, expected 0 to 0``
   * - B8
     - The asynchronous AXI4-Lite reset gated the register file's write and
       read enables on core_clk directly.
     - 84fcb87: the core side sees rst_lite_n only through a two-stage
       core_clk synchronizer, which holds the AXI4-Lite synchronizer.
     - lite_cut: ``AGENT_EN write lost to rst_lite_n 4 edges after AW and
       W``

Each new run was written from the specification by an engineer who had not
written the RTL, and each failed on ae566b3 as above (run bench-2). The
rules changed by the mends were reviewed by a reviewer with only the
requirements and the specification, which gave findings D1 to D7 of the
review table. D4 to D7 corrected the documents. D1 to D3 are not fixed and
are listed in the README.

Faults found while checking the mends
-------------------------------------

Six more faults came up in the checks of the merged RTL and of the first
layout runs. Each was mended at its cause.

* The sign-off bench's seed put one forced scrub on a lane's bank inside the
  peak run's window (func-1):

  .. code-block:: text

     ERROR cycle 30803: 1999 checks per kcycle with no bank conflict, below 2000

  The scrubber still took a busy bank after eight refusals, as the old
  scrubber had, although the specification lets it take a lane's bank only
  once it is 512 cycles behind its pace. 430960d removes the refusal count
  for the scrubber. The peak run then read 2,000 on seeds 1 to 8.

* The four-state reset simulation of the synthesized netlist failed
  (xsim-2): ``xtrig_out is x`` in 2,994 of 3,000 cycles. A trace of the
  unknown values through the netlist led to the timeout scan's state
  register, whose next-state logic mixed the age test of the OAT macro's
  output, unknown until the first read, into the decode of the idle state.
  98f9abb registers the age test in a reset flop and adds one state to the
  scan, and the simulation passes (xsim-3).

* The first layout of the merged RTL (run cts-12a, in a clean clone of
  e55c017) stopped in the clock stage:

  .. code-block:: text

     clock structure: balance round 0, 67 trees padded or tap buffers made smaller
     [ERROR EST-0104] inconsistent parasitics state

  The balance loop swaps the master of a tap buffer in the database and in
  the same round inserts pad buffers with ``insert_buffer``, which refuses
  to run on parasitics left stale by the swap. 9772e1f estimates the
  parasitics again before the first pad buffer after a swap. The same
  stage then ran to the end on that placement (legs set for a spread of
  49.5 ps).

* The sign-off command's mutant check caught 25 of 30 (func-2). Two runs
  were extended from the specification: slot_expiry, in which one generator
  on one page must wait for the expiry age before its fourth to sixth
  mutations, and a partial stop in stop_withdraw, in which the agents that
  still run must keep issuing and park. func-3 passed with 26 of 30 and 18
  of 20. From ad28a7c slot_expiry also catches survivor 14, and ci-15
  counted 27 of 30. With the twelve runs of design.json alone, which is
  what a release counts, the draw is 25 of 30.

* CI rehearsal ci-14 failed in the placement gate with 308 unconstrained
  endpoints, nearly all in the scrubber. The paced scrubber set its clock
  request to a constant 1, so its unit gate had its enable held at 1, and
  OpenSTA passes no clock through such a gate. The layout run then under
  way (make-signoff-9a, 7141af3) was stopped in global route, because its
  repair had left the scrubber untimed. ed202a5 puts the scrubber on the
  free clock.

* The sign-off structure check, run by hand on the clock-stage database of
  make-signoff-9, found two ``[[allow]]`` names that match no constant
  output: tag bit 0 of both request ports. The bit is still the lane
  number, but the tags of withdrawn requests pass through unreset port
  registers, so the netlist no longer makes it a constant. 61a046c takes
  the two names out of the list. The crossing check passed 3 of 3 on the
  same database.

The run
-------

``make THREADS=8 views`` started in a clean clone of ed202a5 with an empty
build folder at 11:45 UTC. The table below gives what it had reached when
this revision was recorded, after the finishing stage and while the
views were written. The sign-off step had not run. Two earlier starts of the same change were
stopped: cts-12a (e55c017) at the clock stage's EST-0104, and
make-signoff-9a (7141af3) in global route once ci-14 had shown the
scrubber untimed.

.. code-block:: text

   synthesis   80,762 cells (76,322 in make-signoff-8)
   place       100,522 instances, 49.06% utilization, 9,816 scan flops in
               12 chains of 818, WNS -2.2 ps at SS with ideal clocks
   cts         86 gates, 230 gate clones, 766 leaf buffers, legs set for a
               spread of 36.6 ps; 1,060 hold buffers; setup +20.8 ps,
               hold +15.0 ps
   grt         0 overflow, 91,698 nets in 7 min 46 s; the trunk net
               clock_spine_buffer_clk lost its rule (GRT-0273); 679
               buffers and 217 hold buffers; setup +26.1 ps, hold +24.5 ps
   route       0 router violations in 26 min 5 s, 17.8 GB peak
   eco         before, extracted  setup +8.7 ps  hold 0.0 ps
               cells added: 23, resized: 4; nets routed again: 49;
               router violations: 0 after 1 attempt
               after, extracted   setup +14.5 ps  hold +10.6 ps

The clock check on the clock-stage database (estimated wires, SS) gave the
lines below.

.. code-block:: text

   PASS  insertion: core_clk latest arrival 317.1 ps, limit 350 ps
   PASS  skew: core_clk spread 56.6 ps over 9683 sinks, limit 80 ps
   FAIL  insertion: lite_clk latest arrival 423.1 ps, limit 420 ps
   PASS  skew: lite_clk spread 68.6 ps over 166 sinks, limit 80 ps
   PASS  gating: 9335 of 9827 flops behind a clock gate, synchronizers included, 95.0 %, minimum 90 %

On global-route wires the same check gave the lines below.

.. code-block:: text

   FAIL  insertion: core_clk latest arrival 354.0 ps, limit 350 ps
   PASS  skew: core_clk spread 77.4 ps over 9683 sinks, limit 80 ps
   PASS  insertion: lite_clk latest arrival 409.5 ps, limit 420 ps
   PASS  skew: lite_clk spread 73.8 ps over 166 sinks, limit 80 ps

With the ECO stage's extraction on the routed database the clock check
passed.

.. code-block:: text

   PASS  insertion: core_clk latest arrival 341.2 ps, limit 350 ps
   PASS  skew: core_clk spread 61.3 ps over 9683 sinks, limit 80 ps
   PASS  insertion: lite_clk latest arrival 382.9 ps, limit 420 ps
   PASS  skew: lite_clk spread 69.8 ps over 166 sinks, limit 80 ps

In make-signoff-8 global route read 339.6 ps and 64.6 ps, and no trunk net
lost its rule. The trunk rule's wider spacing of c86dc8a, which answers
the routing miss of make-signoff-8, leaves the spine net without its rule
here, and the minimum-width spine is the likely cause of the 14 ps. That
has not been checked net by net.

The latest lite_clk sinks are six bits of the AXI4-Lite read data register
on one leaf buffer at (251.0, 8.6) um, 423.1 ps, and the other read-data
leaves along the south edge, from x = 206 to 312 um, arrive by 413.2 ps. In
make-signoff-8 the lite tree read 390.1 ps with sign-off parasitics. The
cause of the rise has not been traced.

.. image:: img/2026-12-25-make-signoff-9-final.png
   :width: 100%

The picture above is the final database of the run, drawn by the flow's
picture script after the finishing stage.

The sign-off command's routing check alone (``--only routing``) ran on the
final database while the views were written:

.. code-block:: text

   OPEN  routing      4 of 6 items passed, 784 s
         fail opens: 3 of 99230 signal nets open: _053133_ (_128635_/A1 on M1
         at 15.957 131.881 um does not reach _128472_/A1), _053132_, _020561_
         fail rules/Metal_Spacing/M7: 1 ...: _070066_ and
         clock_lite_root_buffer_clk at 257.440 7.696 um

The trunk rule's table spacing did not clear the routing check. A signal net
lies too close to the lite root buffer's M7 trunk net, and three signal nets
are open at M1 pins. Neither has been traced.

What was not run
----------------

The views and the sign-off command on this RTL, among them its
routing-rule check of the trunk's spacing, the scan shift
simulation of the final netlist and the idle power figure were not run. They are the next
work. The committed views are still those of make-signoff-8.
