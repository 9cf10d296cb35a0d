.. ============================================================================
.. 2026-12-26-make-signoff-15.rst  Threshold-swap ECO, final database, sign-off
.. ============================================================================

make-signoff-15
===============

make-signoff-15 takes make-signoff-14's layout of c6f76ae from its detailed
route to GDS with a new ECO stage, and runs the views, the whole sign-off
run and the project's own checks on the result.

Cause
-----

make-signoff-14's routed database read -8.2 ps of setup on one endpoint and
nine pins over the slew limit at SS, on extracted wires. Every ECO tried on
it (eco-12a to eco-12d) added or swapped cells, then routed the changed nets
again through an incremental global route, and each ended with 30 to 171
router violations. Even an ECO of threshold swaps alone lost the wires of 29
nets in the incremental global route.

A threshold swap (R to L to SL) keeps the cell's footprint, pins and
obstructions, so it needs no routing at all. The ECO stage now does only
that:

* flow/eco_extract.tcl extracts the routed database in a session of its own
  and writes only the SPEF, since extraction rewrites the wires in memory.
* flow/eco.tcl reads the routed database and that SPEF. While setup at SS
  is below +5 ps, it swaps each logic cell of the worst path on trial and
  keeps the swap that gains most. Then it swaps the driver of each pin over
  the slew limit. A swap is kept only while the worst hold slack stays at or
  above the lower of its value before the ECO and 5 ps.
* The stage fails if a cell moved or changed size, if any net's wire
  changed, or if setup or a slew is still missed.

The former ECO stays in the tree as flow/eco_reroute.tcl, outside the build.

The run
-------

A trial of the new stage outside make, on a copy of make-signoff-14's routed
database (eco-13, bc5e755), gave the same figures as the run below. The run
then pulled bc5e755 into make-signoff-14's clone and ran ``make THREADS=8
gds``. The ECO's change of flow/pnr.mk, an input of every stage, started the
floorplan again. The floorplan stage was rerun in a scratch folder and wrote
a database byte for byte equal to the one it had just written (sha1
82b10943), so the stages from the power grid to detailed route, whose
recipes had not changed, had their stamps rewritten to the new flow/pnr.mk
rather than being run again. The ECO, finish and GDS then ran under make.

.. code-block:: text

   before, extracted            setup     -8.2 ps  hold      6.1 ps  setup tns       -8.2 ps  instances 116972
   setup round 1: _116263_ OR4x1_ASAP7_75t_L -> OR4x1_ASAP7_75t_SL, worst setup -8.2 -> 3.6 ps, hold 6.1 ps
   setup round 2: _144522_ AOI21x1_ASAP7_75t_R -> AOI21x1_ASAP7_75t_L, worst setup 3.6 -> 4.7 ps, hold 6.1 ps
   setup round 3: clone9357 BUFx8_ASAP7_75t_R -> BUFx8_ASAP7_75t_L, worst setup 4.7 -> 9.4 ps, hold 6.1 ps
   slew round 1: _113349_/Y over, driver _113349_ AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_L
   slew round 1: _119282_/A1 over, driver _113349_ AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL
   cells swapped: 7, moved or resized: 0, nets with a changed wire: 0
   after, extracted             setup      9.4 ps  hold      6.1 ps  setup tns        0.0 ps  instances 116972
   pins over their slew limit at SS: 0

Both guards of the stage were run once on a bad input, each from a copy of
flow/eco.tcl on the trial's copy of the routed database (eco-guard-1 and
eco-guard-2). The first copy moves one cell by one site and takes the wire
off one net after the swaps, and the second makes no swap. Each stopped
before writing a database:

.. code-block:: text

   eco-guard-1:  Error: eco_guard.tcl, 341 the ECO moved or resized 1 cells and changed 1 wires
   eco-guard-2:  Error: eco_guard2.tcl, 337 the ECO left setup at -8.2 ps and 9 pins over their slew limit

Seven cells changed flavour. The slew misses were long wires driven by
cells of size x1: two history read rows of about 84 um from the bank row to
lane 0, one OAT bank's write data of about 110 um, and one inverter with
three loads 30 to 50 um away. The ECO, finish and GDS took 5 minutes.

.. image:: img/2026-12-26-make-signoff-15-final.png
   :width: 100%

Sign-off
--------

The views were built at d7b8626, and the sign-off command's whole run
(signoff-15) with ``--record`` followed. A first whole run, started before
the pending rows were brought up to date, failed its rtl check only on the
row ``tlbx:rtl``, under which nothing failed any more, and was stopped in
its DRC. The rows of the rtl, parasitics, power and IR checks were removed
(d7b8626) and the run was started again.

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 324 s
   PASS  gatesim      24 of 24 items passed, 616 s
   PASS  lvs          7 of 7 items passed, 1034 s
   PASS  drc          3 of 3 items passed, 1525 s
   PASS  parasitics   3 of 3 items passed, 1646 s
   PASS  electrical   13 of 13 items passed, 1646 s
   PASS  slack        42 of 42 items passed, 1648 s
   PASS  power        3 of 3 items passed, 2386 s
   PASS  clocks       13 of 13 items passed, 2725 s
   PASS  ir           2 of 2 items passed, 3138 s
   PASS  routing      6 of 6 items passed, 3433 s
   SIGNOFF PASS tlbx: 29 passed; not applicable: frozen, antenna, levels, faults, record

The final netlist matches the RTL, every net is read with its parasitics,
and the power and IR checks run on them. The worst setup endpoint at SS is
now ``u_oat.read_busy_q[1]`` at +9.4 ps, and the shootdown port's path that
the ECO mended is no longer the worst.

.. list-table:: Sign-off figures before and after the ECO
   :header-rows: 1

   * - Figure
     - make-signoff-14, routed (signoff-probe-14b)
     - make-signoff-15, final (signoff-15)
   * - Setup, func SS
     - -8.2 ps
     - +9.4 ps
   * - Hold, shift FF
     - +6.1 ps
     - +6.1 ps
   * - Pins over the slew limit at SS
     - 9 (worst 362 ps)
     - 0 (worst 317 ps)
   * - Power on the workload, TT
     - 124.31 mW
     - 124.3 mW
   * - IR drop, VDD and VSS
     - 1.82% and 1.81%
     - 1.86% and 1.82%
   * - Port skew, core_clk at SS
     - 34.1 ps
     - 34.1 ps
   * - Mutants caught, all and control
     - not run
     - 28 of 30, 19 of 20

Own checks
----------

The project's own checks ran beside the sign-off command on the final
database and netlist, and the clock check after it on its parasitics. All
passed, and each selftest rejected its bad input.

.. code-block:: text

   clock_tree_check: SS PASS   core_clk 349.2 ps, skew 71.9 ps; lite_clk 376.8 ps, skew 52.9 ps
   clock_tree_check: FF PASS   core_clk 230.6 ps, skew 45.0 ps; lite_clk 215.0 ps, skew 32.7 ps
   gating: 10120 of 10617 flops behind a clock gate, synchronizers included, 95.3 %
   idle share 12.2% of full load, limit 15%            (3.711 of 30.349 mW, 100% of pins annotated)
   SCAN PASS: 12 chains, 1140 cycles, 3074 bits compared
   XSIM PASS
   utilization 50.93 % in 6_final.odb, 46 % at the start
   audit_cells: PASS                                    (the synthesized netlist and every stage)
   lef_readback: PASS, tlbx.lef reads back as planned

The idle power check read the SS parasitics of the views with no line
naming a missing cell, net or pin, which make-signoff-12's did not.

Open
----

The core tree's insertion at SS is 349.2 ps against 350 ps. The shootdown
port's select path still crosses the die twice in one cycle, and the ECO
met it by faster cells, not by the register slice that the plan gives the
generators. The run did not rebuild the stages up to detailed route, so a
whole ``make signoff`` of d7b8626 in one invocation from a clean checkout
has not been run. Review findings E2 and E7 stay open.
