.. ============================================================================
.. 2026-12-23-place.rst  Placement after the RTL pipelining
.. ============================================================================

Placement After Pipelining
==========================

Place-2 missed the period by 588 ps. Its failing endpoints were sorted by
the unit of their start and end points in an ``estimate_parasitics
-placement`` session on the placed database, and the worst path of each
group was read in full. Every group had its cause in the RTL.

.. code-block:: text

   g_agent[*] -> g_agent[*]       125   -587.9  req_valid -> req_page (agent, arbiter grant, agent)
   u_idle -> u_clocks               1   -549.2  agents_go -> gate_enable[16]
   u_lane1 -> u_lane1              67   -427.6  queue_head -> arriving
   u_lane1 -> u_oat               551   -382.8  queue_head -> release_q
   u_oat -> g_agent[*]            263   -358.7  scan_state -> translations_out
   u_clocks -> axi_awvalid          1   -333.3  core synchronizer -> reset gate -> pin
   u_hist_update -> u_lane1       376   -282.9  state -> history grant -> lane advance

The RTL changes that followed, with the cause each one removes:

* The request arbiter registers its grant and skips the agent that it
  granted in the cycle before, so an agent's next request no longer waits on
  a grant from the west end. Tags are taken beside the port registers, and a
  relay register stands at each end of the long west-bound wire.
* The check gate's wake takes the agents' request valids and the arbiter's
  untagged requests at the top, not through every agent's counters and the
  table's chained wake.
* The AXI4 write master, the request and return lanes and the shootdown
  port gate their ready and valid outputs with one-stage copies of the core
  synchronizer placed near their pins (specification section 15.1).
* The lane queue head is a register, and the table's outstanding test is
  split over two cycles, with the verdict and release arriving with the
  entry. A refused history read leaves the lookup buffer and is offered
  again from the read stage, so the history grant no longer fans out to the
  lane's buffer.
* The table's outputs towards the agents, the tag offer and each agent's
  timeout leave from flops.

The bench passed all twelve runs after each change. On the merged RTL
(commit 10d2419) it gave 1,648 checks per kcycle, 2,000 with no bank
conflict and a trigger latency of 7 cycles. The netlist has 77,081 cells
against 75,914 before.

The flow changed too. The clock and reset pins moved into a 10.8 um gap
between the middle bank pairs of the south row, the clock root cells are
packed beside the pin and where the gap opens into the spine, the chains
are stitched after global placement, and the placement stage now repairs
setup with ideal clocks.

Run place-3 (commit bf9450e) gave the following before and after the
repair.

.. code-block:: text

   Iter | Removed | Resized | Inserted |   WNS    |  StTNS   | Viol | Worst
      0 |       0 |       0 |        0 | -170.294 | -42575.2 |  374 | u_lane1.head[27]/D
  final |       1 |      43 |        1 |   20.202 | -40570.0 |    0 | u_lane1.head[26]/D

.. list-table:: Placement before and after
   :header-rows: 1

   * - Figure
     - place-2 (3d6d5d3)
     - place-3 (bf9450e)
   * - WNS at SS, ideal clocks
     - -587.9 ps
     - +1.0 ps
   * - TNS at SS, ideal clocks
     - -362.3 ns
     - 0.0 ns
   * - Standard cells
     - 93,451
     - 95,817
   * - Utilization
     - 48.64%
     - 48.71%
   * - Scan flops, chains
     - 9,200, not stitched
     - 9,579 in 12 chains of 798 to 799, one lockup latch

.. image:: img/2026-12-23-place-3.png
   :width: 600

The floorplan check with its self-test, the placement gate in both modes
and the audit pass on this database. Hold was not judged at placement, and
the figures use ideal clocks.
