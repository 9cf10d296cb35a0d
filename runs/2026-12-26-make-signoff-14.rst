.. ============================================================================
.. 2026-12-26-make-signoff-14.rst  Registers kept, stray capture, new layout
.. ============================================================================

make-signoff-14
===============

make-signoff-14 lays out the RTL of the barrier counts and the timeout
scan's queue compare together with the mend of the stray B capture, with a
synthesis that keeps every RTL register as a flop. It is the layout whose
final netlist is to match the RTL by the ``rtl`` check.

Registers that synthesis folded
-------------------------------

make-signoff-12 failed the ``rtl`` check with 3,056 registers, 46 outputs
and 2,211 macro inputs that differ. Synthesis had replaced registers whose
input is constant by that constant, and merged registers equal to another,
because their initial value is undefined. The check starts the RTL copies of
such registers from any value, so every register that reads them differs.
The synthesis of d7c3006 kept every register and passed the check on its
synthesized database, at 517 more flops, but its layout (make-signoff-13)
overflowed global route over the north bank row. Of the 517 kept flops, 100
were W data bits of the AXI writer, 92 constant fields of the generators'
capture records, 76 of the shared capture register, 56 of the request
ports, 37 of the timeout scan's record and 12 of the shootdown port.

Those registers now hold only the bits that vary, and the constant bits are
assigned after them. The writer holds the entry once and assigns both
halves of ``axi_wdata``, the strobes come from two flops, the request ports
hold neither the zero field nor the agent's lane bit, the shootdown port
takes its id and page bits from ``last_grant``, and the capture records of
the generators, the writer and the timeout scan hold only their varying
fields. The generators' page register drops its low bits, which are the
generator's number, and ``init_busy`` is ``initializing``. The bench passes
every run on the change.

flow/synth.tcl then runs the synth script step by step with ``-keepdc``, as
d7c3006 did. A flop whose register is a bit of an output port keeps its unit
name, so that the extracted SPEF can no longer take the port net's nodes for
the flop's pins (the parasitics, power and IR failures of make-signoff-12).

.. list-table:: Synthesis and the rtl check on the synthesized database
   :header-rows: 1

   * - Figure
     - 0055deb (make-signoff-12)
     - d7c3006 (make-signoff-13)
     - 0ccb8e0 (rtl-probe-5)
   * - Flops
     - 10,600
     - 11,117
     - 10,617
   * - Cells
     - 85,212
     - not recorded
     - 85,484
   * - ``rtl`` check
     - fails (3,056 registers)
     - passes (11,028 of 11,028)
     - passes (6 of 6 items)

The structure check on the same database found every listed constant output
except request bit 15, the agent field's top bit, which a kept flop now
drives, so its allow was removed.

Stray B capture
---------------

The writer's capture register loaded only while empty, so a stray B
response in the cycle in which the shared capture input took the previous
record was counted and not captured. The writer and the generators now load
in that cycle too. The bench runs of the test author, stray_burst and
stray_train (c147682), showed a second cause: the capture unit's clock gate
opened only once the shared holding register was loaded, so the register
emptied one cycle late and took a record every three cycles.

.. code-block:: text

   de46958:  ERROR cycle 21653: back to back: CAP_COUNT rose by 1, expected 2
   0ccb8e0:  ERROR cycle 21611: four 2 cycles apart: no record of response 2, ID 2 taken at stamp 5389, expected stamp 538a

The gate now opens as soon as any source holds a record (22d9b46), and both
runs pass with the other 29.

The layout
----------

make-signoff-14 first ran ``make THREADS=8 gds`` in a clean clone of
2dff466 and was stopped in its clock stage when the capture gate's fix
came. It was run again from synthesis at c6f76ae. Placement read -0.8 ps at
SS with ideal clocks and 50.04% utilization, and the clock stage +23.5 ps
and +14.9 ps.

Global route then ended with congestion:

.. code-block:: text

   M6              1481739        496903           33.54%             2 /  1 / 156
   M7              1505328         90837            6.03%             1 /  3 / 131
   Total          8568507       2242659           26.17%             4 /  4 / 288
   [ERROR GRT-0116] Global routing finished with congestion.

The worst region in the congestion report lies in the spine at x = 207 um,
y = 108 um, one track over on M6, and names the banks' read buses
(``hist_rd_row``, ``u_history.bank_rdata``) and a clock gate's net. The
overflow is spread one track deep over 288 gcells, not piled in one place,
so the router's ten rounds of rip-up were judged too few rather than the
capacity too small. Global routes alone on the clock-stage database
(grt-trial-14a to 14c) confirmed it:

.. list-table:: Global route alone on the clock-stage database of make-signoff-14
   :header-rows: 1

   * - Trial
     - Rounds of rip-up
     - Adjustment above M3
     - Overflow
     - Wire (um)
   * - grt-trial-14a
     - 10
     - 0.20
     - 288
     - 1,496,865
   * - grt-trial-14b
     - 40
     - 0.20
     - 0
     - 1,497,310
   * - grt-trial-14c
     - 10
     - 0.15
     - 0
     - 1,465,276

The flow now takes 40 rounds (16a1da5), which keeps the adjustments of the
routed layouts before it, and the run went on from its global route. The
route ended with no overflow. After repair its global-route estimate read
setup -95.1 ps (TNS -0.498 ns) on the shootdown port's data registers, whose
select runs from the port's arbiter at x = 95 um to the data multiplexer
beside generator 1 at x = 286 um and back to the port at x = 45 um. On
extracted wires after detailed route the same database read -8.2 ps, and
the ECO stage repaired it.

The ECO's detailed route then ended with 171 violations, shorts and spacing
errors between the wires of its new buffers beside the west OAT pair and
wires that had been put back, which the router does not move. Three more
ECOs were tried on the same routed database, each judged by its router
violations. None converged.

.. list-table:: ECOs on the routed database of make-signoff-14
   :header-rows: 1

   * - Run
     - Repair
     - Cells added, resized
     - Nets routed again
     - Router violations
   * - eco-12a (7a427f2)
     - repair_design at 5%, setup and hold
     - 21, 21
     - 46
     - 171 after five attempts, each taking the wires off every net in
       the report
   * - eco-12b (bfdcf52)
     - repair_design at 0%, setup and hold
     - 13, 19
     - 27
     - 36 after three attempts, stopped
   * - eco-12c (on a copy)
     - setup and hold only
     - 5, 18
     - 40
     - 37 after three attempts, stopped
   * - eco-12d (f28cbc5, on a copy)
     - setup by threshold swaps of the same footprint only
     - 0, 18
     - 29
     - 30 after three attempts, stopped in the fourth

A threshold swap keeps the cell's pins, yet the incremental global route
takes the wires off the swapped cells' nets (29 in eco-12d), and routing
them again left violations that the later attempts did not clear. Every
attempt also met DRT-1231 on ``u_oat.busy[439]/SE``, a net that no repair
touched, whose wires the ECO takes off and routes again. The cause of the
remaining violations was not found. The flow keeps eco-12d's form (timing
repair by swaps of the same footprint, and the nets of each violation
routed again), which is not yet shown to route.

The picture below shows the detailed-route database of make-signoff-14,
drawn by scripts/layout_picture.py from a DEF written from it.

.. image:: img/2026-12-26-make-signoff-14-route.png
   :width: 100%

Checks on the routed database
-----------------------------

With no ECO database, the sign-off command was run on the detailed-route
database, ``6_2_route.odb``, with its configuration's files pointed there
and the GDS left out (signoff-probe-14). It holds the scan chains, both
clock trees, every repair and every wire, but no fill.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   PASS  parasitics   3 of 3 items passed

The netlist after layout now matches the RTL, and every net is read with
its parasitics, so both causes of make-signoff-12's failures are gone on
this database.

A second run on the same database took the timing, electrical, power and
grid checks (signoff-probe-14b):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 9 pins over; worst _119282_/A1 0.3622 ns (at most 0.32), _113349_/Y 0.3581 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed
           fail setup/func/SS: -0.008217 ns (at least 0), g_generator[1].u_generator.inv_valid/QN to u_inv_port.port_vpn[4]$_DFF_P_/D; 1 of 24015 endpoints miss
   PASS  corners, grid, power (124.31 mW), constrained, exceptions, clocks, sdc, routing
   PASS  ir           drop/VDD 1.8227 % (at most 3), drop/VSS 1.8124 %

The two failures are what the ECO stage exists to repair: one setup
endpoint 8.2 ps short on the shootdown port and nine pins over the slew
limit, and hold is met by 6.1 ps. The clocks check passes with a port skew
of 34.1 ps on core_clk at SS (limit 62.5 ps) and a clock slew of 33.1 ps at
TT. The IR check notes that it fed each supply over its 34 pin shapes on
M9. DRC, LVS, the gate-level bench, the views and the project's own checks
(clock insertion and skew, idle power, scan shift, four-state reset) were
not run on this revision, since it has no final database or GDS.

Next steps
----------

The ECO stage must repair one setup endpoint and nine slews on this
database without leaving router violations. Threshold swaps keep every pin,
so an ECO of swaps alone needs no routing, and the nets that lose their
wires in the incremental global route are the ones to keep. The shootdown
port's select path, which crosses the die twice in one cycle, needs the
register slice towards the west pins that the plan gives the generators.
