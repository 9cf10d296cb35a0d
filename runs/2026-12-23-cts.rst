.. ============================================================================
.. 2026-12-23-cts.rst  First clock trees
.. ============================================================================

First Clock Trees
=================

The clock tree stage was tried four times on placed databases before the
run that the flow now makes. Each try was measured with the project's clock
check at SS, with parasitics estimated from placement, and its worst clock
paths were read in full.

Cts-t1 (old netlist, place-2 floorplan) put the core root multiplexer where
the placer left it, 85 um from the pin, and the port's 32 fF wire cost
129 ps before the tree began. The root gates sat beside their units, so the
tree to them spanned the die, and the builder added chains of up to six
delay buffers to balance the gated branches. The divider hung from the
balanced register tree, which put the ``lite_clk`` sinks at 1.1 ns.

.. code-block:: text

   1  31.6  246.9  129.1  129.1 ^ core_clk (in)
   2   4.7   47.8   81.4  210.5 ^ u_clocks.u_core_mux.u_cell/Y (AO22x2_ASAP7_75t_R)
   ...
   1   1.1   13.6   28.0  543.5 ^ u_clocks.g_gate[3].u_gate.u_cell/GCLK (ICGx2_ASAP7_75t_R)
                    18.6   1.4  610.0 ^ g_agent[3].u_agent.lfsr[17]$_SDFF_PP0_/CLK

The floorplan then got a 10.8 um gap between the middle bank pairs of the
south row, the clock and reset pins moved into it, 3 um east of the die's
middle, and the placement stage packs the root multiplexers and the divider
beside the pin and the root gates with their enable flops where the gap
opens into the spine. In cts-t2 the tree builder moved and cloned the core
multiplexer towards its loads, as it does with any gating cell. The
multiplexer and the root gates are now held in place through the tree
(cts-t3). Cts-t4 added a BUFx16f root buffer beside the multiplexer and
clocked the divider straight from the multiplexer, ahead of the tree.

.. list-table:: Clock trees at SS, placement parasitics
   :header-rows: 1

   * - Try
     - Core insertion
     - Core skew
     - Lite insertion
     - Root branches over 80 ps
   * - cts-t1, old netlist
     - 1,003 ps
     - 323 ps
     - 1,412 ps
     - 0
   * - cts-t3, multiplexer held at the pin
     - 815 ps
     - 286 ps
     - 1,055 ps
     - 0
   * - cts-t4, root buffer and divider tap
     - 653 ps
     - 553 ps
     - 667 ps
     - 0
   * - cts-1, place-3 database (bf9450e)
     - 603 ps
     - 503 ps
     - 575 ps
     - 0

In cts-1 every root gate's branch is within 80 ps, and 91.1% of the flops
(8,736 of 9,589) are behind a clock gate, with no register behind two. The
core skew figure counts the divider, which is clocked at 100 ps on purpose.
The other core sinks spread from 445 ps to 603 ps, and the widest branch is
that of the synthesis leaf gates (139 ps). Insertion misses the
limits by about 250 ps on the core tree and 155 ps on the lite tree. The
latency builds up in the trunk from the south pin to the spine, in two
levels of H-tree over the die and in the builder's delay buffers, which
balance every branch to the slowest. At FF the core tree reaches 386 ps and
the lite tree 297 ps.

The tree builder offers no control over the branch latencies beyond its
buffer list and clustering, and a trunk of the project's own (placed
buffers, sinks moved to taps, the builder run below them) was not tried in
this session. That is the next step for insertion delay.

Setup was repaired after the tree (WNS -150.0 ps to -0.0 ps at SS), and
hold with 4,222 buffers, leaving -20.8 ps at FF. Most hold buffers sit on
paths into the ``lite_clk`` domain, whose sinks are clocked later than the
core registers that feed them.
