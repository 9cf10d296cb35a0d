.. ============================================================================
.. 2026-12-23-release.rst  make signoff from a clean checkout, first attempt
.. ============================================================================

make-signoff-1
==============

``make signoff THREADS=12`` ran in a fresh clone of commit f8dead2 with an
empty build folder, started at 07:33 UTC on 2026-12-23. At 08:11, while the
run was at global route, the clone was fast-forwarded to 413f50f, which
changed only the ECO stage's report format, the clock check's sink list and
the sign-off configuration; no stage that had run was touched. The run's commits did not land as made;
their content landed as f8dead2 (flow, including the ECO stage taken out of
the chain) and 413f50f (checks and configuration), the hashes named here.

The run did not reach the sign-off command. It stopped at the ECO stage, and
a second invocation after the stage was taken out of the chain rebuilt from
the floorplan (see below) and was stopped at global route for want of time.
So `make signoff` from a clean checkout through the whole sign-off run is
still not done.

Stages
------

All figures are from this run, on the pipelined RTL with the lite root fix
(f8dead2), with the flow's own constraints (sdc/tlbx_flow.sdc, scan_en and
scan_mode free, scan_clk added after the tree).

.. code-block:: text

   place-4   WNS +5.2 ps, TNS 0 at SS with ideal clocks; 97,044 cells, 49.01%
             311 TIELO and 17 TIEHI cells from repair_tie_fanout
             5,698 buffers in 1,051 nets from repair_design (scan_en among them)
   cts-2     setup +1.1 ps, hold -6.6 ps; 1,423 hold buffers (cts-1: 4,222)
   grt-2     0 overflow on every layer, 1,295,543 um; setup +13.9 ps,
             hold +17.1 ps with scan_clk's shift clocking included;
             1,562 hold buffers
   route-2   22,865 -> 2,577 -> 1,319 -> 26 -> 0 router violations,
             1,122,340 um, 996,155 vias, 1 h 52 min on 12 threads, 36.6 GB peak
   eco-1     extracted before repair: setup -8.7 ps, hold -2.0 ps (both
             modes' clocks); 98 instances added or resized, 196 nets to
             reroute; then the detailed router stopped with a segmentation
             fault after track assignment

Clock figures of cts-2 at SS (clock check, placement parasitics): insertion
596.0 ps on core_clk and 579.7 ps on lite_clk, skew 493.2 ps over all core
sinks with the divider included and 136.7 ps over the leaf-gated branch, every
root gate branch within 80 ps, 91.1% of flops gated. Hold buffers fell by
two thirds from cts-1, which is the lite root fix at work: the shift-mode
skew between the lite and core flops is gone from the flow's view.

A path through the check group's gate (cts-2, SS) shows where the insertion
goes: port 36 ps, root multiplexer 53, root buffer 22, three tree levels to
the gate 114, the gate 53 and six levels after it 217 ps. A trial with
larger buffers and leaf clusters of 30 (BUFx8 to BUFx24, root BUFx24) read
592.3 ps, no better. The tree needs another structure, not other buffers.

What went wrong
---------------

- The ECO stage crashed in detailed_route on the routed database. It was
  taken out of the chain (f8dead2) and stays in the repository as make eco.
- That change edited flow/pnr.mk, which every stage stamp includes, so the
  resumed make rebuilt from the floorplan. Placement and the tree came out
  identical (WNS +5.2 ps; setup +1.1 ps and hold -6.6 ps after the tree),
  and the run was stopped at global route at 12:35.

Own checks on the route-1 views
-------------------------------

The views stage (flow/views.tcl, SS) ran on route-1's final database in 153
s. On its netlist and SPEF:

.. code-block:: text

   XSIM 3000 cycles, 3001 samples, 8 register accesses, 4 memory writes, 0 failures
   XSIM PASS
   full    29.488 mW  100.0% of pins annotated
   idle     5.095 mW  100.0% of pins annotated
   idle share 17.3% of full load, limit 15%
   IDLE POWER FAIL

In the parked run the clock network takes 2.60 mW, the flops 1.08 mW and the
logic 1.41 mW (0.96 mW of it switching). On the synthesized netlist without
parasitics the share was 10.8%; the tree's always-running part, with its
balancing buffers, is most of the difference.
