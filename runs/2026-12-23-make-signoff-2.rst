.. ============================================================================
.. 2026-12-23-make-signoff-2.rst  make signoff from a clean checkout
.. ============================================================================

make-signoff-2
==============

``make signoff THREADS=12`` ran in a fresh clone of commit c4ed087 with an
empty build folder, from 14:52 to 17:19 UTC on 2026-12-23 (2 h 27 min). It
rebuilt every stage from synthesis to GDS, wrote the hand-off views, ran the
whole sign-off command with ``--record`` and then the project's own checks.
This is the first run of ``make signoff`` that reached its end. The ECO stage
was not part of the chain (see the release record of make-signoff-1), so the
sign-off command judged the routed database without a timing ECO.

The make target failed, as it must, because the clock check and the idle
power check failed. The sign-off command gave::

   SIGNOFF OPEN tlbx (not signed off): 24 passed; open: slack, clocks,
   electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
   faults, record

Stages
------

Placement, the clock trees and global routing gave the same figures as
place-4, cts-2 and grt-2, which ran the same files on another machine at the
same thread count.

.. code-block:: text

   place    WNS +5.2 ps, TNS 0 at SS with ideal clocks; 97,044 cells, 49.01%
   cts      setup +1.1 ps, hold -6.6 ps (flow's estimate, before global route)
   groute   0 overflow, 1,295,543 um, setup +13.9 ps, hold +17.1 ps
   route-3  0 router violations, 41 min 34 s, peak 35.97 GB at 12 threads
   finish   fill, GDS streamed with the platform's layer map

.. image:: img/2026-12-23-route-3.png
   :width: 600

Sign-off command (signoff-m2)
-----------------------------

Every check ran. The ones that pass are size, structure, bench, design,
coverage, equiv, crossings, gatesim, mutants, rtl, placement, lvs, grid,
drc, parasitics, corners, macros, power (124.83 mW, SRAMs from their
typical-only view, an estimate), exceptions, constrained, sdc, ir, routing
and goals. Against the route-1 sign-off run, structure now passes, and the
slack and electrical misses fell from tens of ps and 9,939 pins to the few
below. The lines of the open items:

.. code-block:: text

   fail setup/func/SS: -0.008711 ns, u_oat.scan_state[0]$_SDFF_PP0_/QN to
        u_oat.group_first_q[74]$_SDFF_PP0_/D; 1 of 21724 endpoints miss
   fail hold/func/FF: -0.001988 ns, u_scrubber.scrub_row[85]$_DFF_P_/QN to
        u_history.g_bank[3].u_low.u_macro/wd_in[85]; 3 of 21724 endpoints miss
   fail hold/shift/SS: -0.030151 ns, scan_in[2] to
        g_agent[3].u_agent.req_page[1]$_DFF_P_/SI; 4 of 21736 endpoints miss
   fail hold/shift/FF: -0.032569 ns, scan_in[7] to u_regs.read_ack$_SDFF_PP0_/SI;
        10 of 21736 endpoints miss
   fail slew/func/SS: 53 pins over; worst _112041_/B 0.3763 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.10836 ns (at most 0.0625); 109 of 892
        port registers over
   fail slew/func/TT: 93.3 ps (at most 60), u_axi_writer.w_busy$_SDFF_PP0_/CLK;
        14 of 9590 pins over

Causes:

- The shift-mode hold misses all start at a ``scan_in`` port. The flow's
  constraints took the functional mode's false path from the scan inputs,
  so their paths to the first flop of each chain got no hold repair. The
  flow constraints now time the scan inputs on ``scan_clk`` after the tree
  is built, as the shift mode does (commit 77a0563). The clock tree and
  global route stages were run again with it from make-signoff-2's placed
  database (grt-3, 6 threads): 0 overflow, setup +13.9 ps, hold +10.4 ps
  with the scan inputs now timed, and 1,585 hold buffers against 1,562. It
  has not been through detailed routing or sign-off.
- The slew misses are flop outputs (SDFHx1 QN) that drive a scan input and
  logic over long routes. Global route's estimate kept them under the limit
  with the 10% margin, and the extracted wires did not.
- Setup and functional hold miss by under 9 ps, the size that the timing
  ECO is for.
- Port skew and clock slew come from the clock tree, which also misses its
  insertion-delay and skew limits (below and the clock-power record).

``record`` is not applicable because ``--record`` writes runs/signoff.csv
and compares nothing. That file is committed with this record.

Own checks
----------

.. list-table:: The project's own checks in make-signoff-2
   :header-rows: 1

   * - Check
     - Result
   * - Clock check, SS
     - FAIL: core insertion 578.0 ps (limit 350), core skew 476.9 ps (limit
       80), lite insertion 553.3 ps (limit 420); lite skew 46.4 ps, every
       root gate branch within 80 ps (worst check_gclk, 53.7 ps), 91.1% of
       flops gated, no register behind two gates
   * - Clock check, FF
     - FAIL: core insertion 374.9 ps, core skew 329.9 ps; lite 289.0 ps and
       31.6 ps pass
   * - Utilization and SLVT share
     - PASS: 49.51% in the final database, core unchanged from the floorplan;
       SLVT 1.5% of logic cells
   * - Approved-list audit of every saved stage
     - PASS on the synthesized netlist and every stage database
   * - Scan shift simulation, final netlist
     - PASS: 12 chains, 1,055 cycles, 3,081 bits compared; the swapped chain
       fails with 254 mismatched bits
   * - Four-state reset simulation, final netlist
     - PASS; its bad input fails
   * - Idle power, final netlist with SS parasitics
     - FAIL: 17.3% (5.104 of 29.574 mW), limit 15%; its bad inputs fail
   * - Selftests of the clock and utilization checks
     - PASS: the placed database and the undersized core are rejected

What was not run: the ECO stage (out of the chain), and a sign-off run on a
database with the scan input constraint change.

Timing ECO on route-3 (eco-2)
-----------------------------

The ECO stage (the scripts of e530fbf, the constraints of 77a0563) was run by hand on a copy of
route-3, at 4 threads, with its
detailed route split into a session of its own (flow/eco_route.tcl), since
in eco-1 the router crashed in the session that had run the resizer. The
repair half worked:

.. code-block:: text

   before, extracted   setup -8.7 ps  hold -30.3 ps  setup tns -8.7 ps
   [INFO RSZ-0051] Resized 18 instances: 0 up, 0 up match, 0 down, 18 VT
   [INFO RSZ-0032] Inserted 12 hold buffers.
   nets routed again: 224

(The hold figure includes the scan input paths, which the changed flow
constraints now time.) The routing half did not. Reading the saved
database, the router took every net's global-route guides and began to
route the whole design again: track assignment over 443,042 vertical wires,
36 GB at 20% of the first iteration with 4 threads. It was stopped. A second
try cleared the guides of the 93,925 nets whose wires were intact, leaving
503 nets to route; the router then counted 1,464,618 violations at 30% of
the first iteration, at 36 GB, and was stopped too. The ECO stays out of the
chain. Routing only the changed nets on a routed database needs another
method, such as the incremental global route and detailed route in one
session with the changed nets' wires destroyed (eco-1's crash), which has to
be taken up with the crash's own log.
