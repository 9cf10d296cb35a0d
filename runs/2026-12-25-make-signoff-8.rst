.. ============================================================================
.. 2026-12-25-make-signoff-8.rst  Leaf groups split at macros, release run
.. ============================================================================

make-signoff-8 (Release 1.2)
============================

make-signoff-7 missed the core insertion limit by 2.0 ps. A walk over every
leaf buffer of its final database with the sign-off parasitics at SS found
the cause in one leaf net:

.. code-block:: text

   leaf                                     sinks  spread  latest  sinks' box (um)
   clock_leaf_gate_pair1_south_gate_5_2     11     14.9    352.0   x 150-174, y 28-43
   clock_leaf_gate_pair0_spine_high_gate_16_11  37  9.6    329.7   x 96-105, y 138-144

The leaf stood at (173.2, 35.9) um in the gap between the middle south
pairs and drove registers of agent 5 on both sides of the east macro of
bank 5 (x 154.1 to 170.8 um), which reaches the die edge. 27 of the 702
leaves that drive flops at the clock stage had flops on both sides of a
macro, but only this one spread its sinks by more than 8 ps. Every other core sink arrived by 344.4 ps. The gate
copy's own net, which crosses the same macro, reached the leaf in the gap
3.8 ps after the leaf in the channel (308.0 against 304.2 ps).

Fix (abf7ceb): the flops of a tap cell are split at any macro that lies
between them before they are split by size. Trial t4, the clock stage of
that commit on make-signoff-7's placement, gave 0 of 709 flop leaves across
a macro, and 315.2 ps and 50.9 ps of estimated insertion and skew (316.4 ps
and 52.1 ps before).

The run
-------

``make THREADS=8 views`` ran in a fresh clone of abf7ceb with an empty
build folder from 21:49 to 00:49 UTC (3 h 0 min). Its views were committed
at 2a97d9b, the clone was brought to that commit, and ``make THREADS=8
signoff`` then ran the whole sign-off command with ``--record`` and the own
checks on that build from 00:50 UTC. Between abf7ceb and 2a97d9b only the
documents and the views changed, and no stage reads either, so make rebuilt
nothing. This is not one ``make signoff`` from a clean checkout. Beside it,
run make-signoff-8b built the same commit's stages again in a second fresh
clone, to compare its views.

.. code-block:: text

   synthesis   76,322 cells
   cts-11      core 315.2 ps and 50.9 ps at SS (estimated), 1,179 hold
               buffers; setup +20.0 ps, hold +7.2 ps
   grt-11      0 overflow, no net lost the trunk's rule; 6,834 hold buffers;
               setup +33.9 ps, hold +27.0 ps; core 339.6 ps and 64.6 ps,
               lite 411.1 ps (clock check on global-route wires, PASS)
   route-11    0 router violations in 33 min 37 s, 17.7 GB peak
   eco-7       before, extracted  setup +25.9 ps  hold -8.1 ps
               cells added: 48, resized: 1; nets routed again: 100;
               router violations: 0 after 1 attempt
               after, extracted   setup +26.0 ps  hold +9.4 ps
   final       92,532 instances, 49.62% utilization, SLVT 1.2%

On global-route wires the agent 5 gate's latest sink moved from 340.1 ps
(grt-10) to 325.0 ps, and the latest core sink is now under unit gate 16,
at 339.6 ps. With the ECO stage's extraction the clock check read 334.6 ps
and 54.4 ps on the routed database before the ECO.

Sign-off command
----------------

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M6: 2 in .../routing/violations.txt:
         clock_column_east_inner_clk and net15174 at 286.339 22.016 um, ...
         note: nets with a non-default rule were held to the LEF's spacing,
         not to that rule's
   SIGNOFF FAIL tlbx (not signed off): 27 passed; failed: routing;
   not applicable: lock, frozen, antenna, levels, faults, record

.. code-block:: text

   setup/func/SS          +26.0 ps  u_lane0.replay_page[0] to u_history.g_bank[0].u_low ce_in
   hold/shift/FF          +9.4 ps   u_lite_slave.write_data[21] to u_regs.pt_base_written[21] D
   hold/func/FF           +10.5 ps  u_lite_slave.write_data[21] to u_lite_slave.lite_rdata[22] SI
   slew/func/TT (clock)   37.7 ps   u_oat.busy[240] CLK (limit 60)
   port_skew/func/SS      29.9 ps core_clk (892 registers), 34.5 ps lite_clk (102)
   drop/VDD               1.78 % (12.5 mV)
   drop/VSS               2.06 % (14.4 mV)
   power                  123.4 mW on the workload (SRAMs from a typical view, estimate)

The lock item was not applicable in the clone, which has no lock beside it.
``signoff run --only lock`` in the project checkout passed 2 of 2. With the
routing row in signoff/pending, ``signoff run --only routing`` on this build
at the record's commit reads ``OPEN  routing  5 of 6 items passed``.

The routing failure
-------------------

The two markers are one place. The ECO stage added hold buffer hold15175
and routed its output net, net15174, on M6 at y = 21.968 um, beside an M6
stub of the east inner column's trunk net at y = 22.096 um. The trunk rule
gives that net a wire of 0.096 um and twice the minimum spacing, 0.064 um,
and the router kept the signal wire exactly 0.064 um away. The layer's
spacing table asks 0.072 um beside any wire wider than 0.033 um, so the
wire is 0.008 um too close. The router keeps a rule's own spacing and did
not flag it, and the detailed route of route-11 had no such neighbour.

Fix (c86dc8a): the trunk rule's spacing on M6 and M7 is the larger of twice
the minimum and the spacing table's value for the rule's width, 0.072 um.
Trial t5, the clock stage of that commit on this run's placement, shows
0.072 um in the database and an unchanged structure (315.2 ps and 50.9 ps).
No run past the clock stage has been made with it.

Own checks
----------

.. code-block:: text

   PASS  insertion: core_clk latest arrival 334.6 ps, limit 350 ps
   PASS  skew: core_clk spread 54.4 ps over 9444 sinks, limit 80 ps
   PASS  insertion: lite_clk latest arrival 390.1 ps, limit 420 ps
   PASS  skew: lite_clk spread 66.4 ps over 167 sinks, limit 80 ps
   PASS  gating: 9258 of 9589 flops behind a clock gate, 96.5 %
   clock_tree_check: FF PASS (core 225.4 ps and 38.1 ps, lite 223.0 ps and 38.9 ps)
   idle share 13.9% of full load, limit 15%   (3.856 of 27.760 mW)
   IDLE POWER PASS
   SCAN PASS: 12 chains, 1055 cycles, 3081 bits compared
   XSIM PASS
   utilization_check: PASS (49.62 %), audit_cells: PASS on every stage
   lef_readback: PASS

Every selftest rejected its bad input. make ended with exit code 2, from
the sign-off verdict alone. The sign-off step ran from 00:50 to 02:15 UTC,
beside make-signoff-8b.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-7
     - make-signoff-8
   * - Core insertion, SS
     - 352.0 ps
     - 334.6 ps
   * - Core skew, SS
     - 71.7 ps
     - 54.4 ps
   * - Lite insertion and skew, SS
     - 380.9 ps, 55.9 ps
     - 390.1 ps, 66.4 ps
   * - Core insertion and skew, FF
     - 239.3 ps, 50.9 ps
     - 225.4 ps, 38.1 ps
   * - Clock slew, TT
     - 48.6 ps
     - 37.7 ps
   * - Port skew, SS (core_clk)
     - 32.7 ps
     - 29.9 ps
   * - Idle power
     - 14.0% (3.888 of 27.802 mW)
     - 13.9% (3.856 of 27.760 mW)
   * - Setup, hold (worst)
     - +10.6 ps, +8.3 ps
     - +26.0 ps, +9.4 ps
   * - Routing
     - pass
     - 1 M6 spacing marker pair (ECO net beside the trunk)
   * - Instances
     - 92,635
     - 92,532

Not run or not checked
----------------------

No run has been made with c86dc8a past the clock stage, so the routing fix
is not shown on a routed database. The extraction rules still give the
trunk's triple width the resistance of a minimum-width wire. The lite
insertion rose by 9.2 ps, to 390.1 ps. The grouping rule changed the lite
tree too (28 leaf and branch buffers against 37), and the rise was not
traced further.

make-signoff-8b built the same stages with ``make THREADS=8 views`` in a
second fresh clone, of 82d1310, whose flow files equal abf7ceb's, from
23:10 UTC. Its final database is byte for byte the same as this run's, and
its abstract, its four timing models and its audit equal the committed
views, so this run's result is what make rebuilds from the committed
files. Its sign-off step was not run.
