.. ============================================================================
.. 2026-12-24-make-signoff-7.rst  Clean run with the M6 and M7 trunk
.. ============================================================================

make-signoff-7 (Release 1.1)
============================

``make THREADS=8 signoff`` ran in a fresh clone of commit c2bafee with an
empty build folder, from 18:05 to 21:07 UTC on 2026-12-24 (3 h 2 min). It is
the first clean run with the trunk held to M6 and M7, one level of leaves
behind every tap cell with a copy of the cell for each group of six leaves,
the columns clear of the M7 straps, the smaller free tap buffers and the
legs down to ``BUFx2`` (runs/2026-12-24-trunk-and-copies.rst). Every stage
ran to GDS, then the views, the whole sign-off command with ``--record`` and
the own checks. No stage was joined by hand. Global route kept the trunk's
rule on every net (t1 had lost it on six).

Stages
------

.. code-block:: text

   synthesis   76,322 cells
   cts-10      core 316.4 ps and 52.1 ps at SS (estimated), legs set for a
               spread of 38.2 ps; 1,257 hold buffers; setup +20.1 ps,
               hold +14.7 ps
   grt-10      0 overflow, no net lost the trunk's rule; 6,860 hold buffers;
               setup +18.5 ps, hold +24.3 ps; core 340.1 ps and 65.5 ps,
               lite 403.2 ps (clock check on global-route wires, PASS)
   route-10    0 router violations in 20 min 34 s, 17.3 GB peak
   eco-6       before, extracted  setup +10.6 ps  hold -2.0 ps
               cells added: 40, resized: 1; nets routed again: 84;
               router violations: 0 after 1 attempt
               after, extracted   setup +10.6 ps  hold +10.6 ps
   final       92,635 instances, 49.63% utilization, SLVT 1.2%

With the ECO stage's extraction the clock check read 351.9 ps and 71.7 ps
on the routed database before the ECO.

Sign-off command
----------------

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  rebuilt      1 of 5 items passed
   SIGNOFF FAIL tlbx (not signed off): 27 passed; failed: rebuilt;
   not applicable: lock, frozen, antenna, levels, faults, record

The only failure is the comparison of the four timing models with the
committed ones of make-signoff-6, which had to differ after a new clock
tree. The views of this run are committed (3465258), and ``signoff run
--only rebuilt`` on this build at that commit then passed 5 of 5. The lock
item was not applicable in the clone, which has no lock beside it;
``signoff run --only lock`` in the project checkout passed 2 of 2.

.. code-block:: text

   setup/func/SS          +10.6 ps  u_lane0.replay_page[0] to u_history.g_bank[0].u_low ce_in
   output_hold/shift/FF   +8.3 ps   u_lite_slave.lite_rdata[18] to its port
   hold/func/FF           +12.9 ps  u_capture.slot[103] to u_capture.u_low wd_in[7]
   slew/func/TT (clock)   48.6 ps   g_agent[5].u_agent.req_page[4] CLK (limit 60)
   port_skew/func/SS      32.7 ps   core_clk, 0 of 892 port registers over 62.5 ps
   drop/VDD               1.78 % (12.5 mV)
   drop/VSS               2.06 % (14.4 mV)
   power                  123.39 mW on the workload (SRAMs from a typical view, estimate)

Own checks
----------

.. code-block:: text

   FAIL  insertion: core_clk latest arrival 352.0 ps, limit 350 ps
   PASS  skew: core_clk spread 71.7 ps over 9444 sinks, limit 80 ps
   PASS  insertion: lite_clk latest arrival 380.9 ps, limit 420 ps
   PASS  skew: lite_clk spread 55.9 ps over 167 sinks, limit 80 ps
   PASS  gating: 9258 of 9589 flops behind a clock gate, 96.5 %
   clock_tree_check: FF PASS (core 239.3 ps and 50.9 ps)
   idle share 14.0% of full load, limit 15%   (3.888 of 27.802 mW)
   IDLE POWER PASS
   SCAN PASS: 12 chains, 1055 cycles, 3081 bits compared
   XSIM PASS
   utilization_check: PASS (49.63 %), audit_cells: PASS on every stage
   lef_readback: PASS

Every selftest rejected its bad input. make ended with exit code 2, from
the sign-off verdict and the SS clock check.

Where the last 2 ps are
-----------------------

A walk over every tap with the ECO stage's extraction puts the latest sinks
under one gate copy:

.. code-block:: text

   tap          cell                            leg_in  tap_in    out  sinks
   pair1_south  clock_gate_pair1_south_gate_5    215.6   254.1  299.8  337.1..351.9 n=33

The gate stands at its tap at the south edge (148.1, 7.8 um), and its 33
registers of agent 5 lie 20 to 35 um north of it and up to 28 um east, in
the gap between the middle south pairs. The gate copy drives three leaves
over that distance, and the leaves come 37 to 52 ps after it, against about
40 ps at the other taps. The next latest sinks arrive at 337.3 ps. No tap
covers that gap, because the pair taps stand at the clock pins on the die
edge and the spine taps start at about 101 um. A tap in the gap, or gate
copies placed at the middle of their leaves, is the next step. It was not
tried in this session.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-6
     - make-signoff-7
   * - Core insertion, SS
     - 384.7 ps
     - 352.0 ps
   * - Core skew, SS
     - 84.8 ps
     - 71.7 ps
   * - Lite insertion, SS
     - 411.7 ps
     - 380.9 ps
   * - Core insertion and skew, FF
     - 265.1 ps, 57.3 ps
     - 239.3 ps, 50.9 ps
   * - Clock slew, TT
     - 42.5 ps
     - 48.6 ps
   * - Port skew, SS
     - 47.0 ps
     - 32.7 ps
   * - Idle power
     - 14.0% (3.943 of 28.152 mW)
     - 14.0% (3.888 of 27.802 mW)
   * - Setup, hold (worst)
     - +21.3 ps, +16.0 ps
     - +10.6 ps, +8.3 ps
   * - Instances
     - 93,109
     - 92,635

Open
----

The core insertion (352.0 ps) stays in signoff/pending, 2.0 ps over its
limit. The core skew now passes and its pending row is removed. The design
is not signed off. A ``make signoff`` of the commit that holds this run's
views has not been run, so the rebuilt comparison of a whole run on the
committed views is also still to be seen.
