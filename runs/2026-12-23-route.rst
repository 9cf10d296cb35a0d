.. ============================================================================
.. 2026-12-23-route.rst  First routing of the full-size block
.. ============================================================================

First Routing
=============

Run grt-1 took the cts-1 database (commit bf9450e) through global routing
with signals on M2 to M7, the clock on M5 to M7, and track reductions of
50% on M2, 35% on M3 and 20% above. It routed with no overflow on any
layer after six extra iterations.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              969302        307836           31.76%             0 /  0 /  0
   M3             1542596        490310           31.78%             0 /  0 /  0
   M4             1439623        375045           26.05%             0 /  0 /  0
   M5             1641555        288185           17.56%             0 /  0 /  0
   M6             1487970        449311           30.20%             0 /  0 /  0
   M7             1511140         42805            2.83%             0 /  0 /  0
   Total          8592186       1953492           22.74%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1300709 um

On the global-route parasitics the stage repaired setup and hold at SS and
FF and inserted 486 more hold buffers. It ended with setup slack +11.0 ps,
hold slack +8.9 ps and no negative setup slack, all with propagated clocks,
5% OCV and 10% on the macros.

A shift simulation of the grt-1 netlist (run scan-1) flushed a pattern
through all 12 chains at 100 MHz with no mismatch, the inverting flops and
the lockup latch included.

.. code-block:: text

   chain 11  length  798  inverted 0  compared  257  mismatches    0
   SCAN PASS: 12 chains, 1055 cycles, 3081 bits compared

Run route-1 detail-routed the grt-1 database with 12 threads. The first
pass left 2,772 markers, and the router's repair passes brought them to
1,586, 38, 18, 6 and then 0. No layer above M7 carries a signal wire.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2772.
   [INFO DRT-0199]   Number of violations = 1586.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1122725 um.
   Total number of vias = 1000923.
   [INFO DRT-0267] cpu time = 19:59:04, elapsed time = 01:54:42, memory = 30756.37 (MB), peak = 36170.27 (MB)

The stage then stopped at fill with ``DPL-0050 No fillers found for
LVTN``, because the rows hold cells of all three threshold flavours and
only the RVT fillers were offered. The routed database had been written
before the fill, so fill and the final database moved into a stage of their
own (flow/finish.tcl), which places the fillers of every flavour. That
stage was run by hand on the routed database of this run, and the
routing commands themselves did not change.

The GDS was streamed from the final DEF with the platform's KLayout
technology, rewritten for the build folder, and the standard-cell GDS of
all three flavours. The SRAM abstracts have no layout and are left empty.
It has not been through DRC or LVS yet.

.. image:: img/2026-12-23-route-1.png
   :width: 600

On the routed database, with parasitics estimated from the routes, the
project's clock check gives the figures below. They stand in
signoff/pending.

.. code-block:: text

   FAIL  insertion: core_clk latest arrival 625.3 ps, limit 350 ps       (SS)
   FAIL  skew: core_clk spread 523.6 ps over 9445 sinks, limit 80 ps     (SS)
   FAIL  insertion: lite_clk latest arrival 602.8 ps, limit 420 ps       (SS)
   PASS  skew: lite_clk spread 56.8 ps over 167 sinks, limit 80 ps       (SS)
   FAIL  insertion: core_clk latest arrival 423.6 ps, limit 350 ps       (FF)
   PASS  insertion: lite_clk latest arrival 318.7 ps, limit 420 ps       (FF)
   PASS  gating: 8736 of 9589 flops behind a clock gate, 91.1 %, minimum 90 %

Part of the sign-off command ran on the final database (run signoff-r1,
``--only routing,placement,macros``). All three passed: the router's own
checker found no marker, and the trace found no open, short or wire outside
the die.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 256 s
   PASS  macros       11 of 11 items passed, 754 s
   PASS  routing      6 of 6 items passed, 1331 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: die_area_um2=80462 core_area_um2=77488 cell_area_um2=11383 wire_length_um=1.1227e+06

A run of the timing group (``--only timing``) had not finished when this
record was written, so its figures are not known.

Not run on this database in this session: the rest of the sign-off run (timing
with extracted parasitics in both modes, power, IR, DRC and LVS), the
hand-off views, the four-state reset simulation and the idle power
measurement of the final netlist.
