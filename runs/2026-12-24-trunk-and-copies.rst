.. ============================================================================
.. 2026-12-24-trunk-and-copies.rst  Trunk layers, tap-cell copies, strap clearance
.. ============================================================================

Trunk Layers, Tap-Cell Copies and Strap Clearance
=================================================

The release run make-signoff-6 missed the core insertion delay (384.7 ps
against 350 ps) and the core skew (84.8 ps against 80 ps) at SS with
sign-off parasitics. The trials below ran the clock stage and later stages
on make-signoff-6's placed database, with the kit and netlist of that run.

Where the delay went
--------------------

A walk over every tap of make-signoff-6's routed database, with the flow's
own extraction, split each sink's arrival at the tap cell's input. Arrivals
below are counted from the ``core_clk`` pin.

.. code-block:: text

   tap               cell                               leg_in  tap_in    out  sinks
   pair2_spine_high  clock_gate_pair2_spine_high_gate_16  241.5   277.4  315.8  371.0..384.7 n=220
   pair2_spine_high  clock_gate_pair2_spine_high_gate_12  241.5   278.3  300.8  382.5..382.7 n=7

The trunk took about 277 ps to the latest tap cell, against about 177 ps in
the plan's estimate. Behind the taps the largest trees had a clock gate, a
level of branch buffers and the leaves, 107 ps. The small trees of the same
tap were padded up to them, so the deepest tree of a tap set the whole tap.

An ``ICGx5`` takes 37 ps into 10 fF, 48 ps into 20 fF and 69 ps into 40 fF
at SS (OpenSTA on the approved SEQ library), so the gate cannot drive a
tap's leaves alone, and the branch level paid for that with a whole stage.

Trial t1: M6 and M7 trunk, tap-cell copies
------------------------------------------

Three changes were tried together (d7b25c4):

* The trunk is held to M6 and M7 with a rule of three times the minimum
  width and twice the minimum spacing, as in ndr-1. A trunk net read
  14.3 ohm and 0.12 fF per um, vias included, in ndr-1's extraction, and the
  clock stage now estimates clock wires with those figures instead of M5's.
  The extraction rules list one width per layer, so the triple width brings
  no lower resistance in the extracted figures.
* A tap cell with more than twelve leaves, or leaves over more than 60 um,
  is copied at its tap once for each group of at most six leaves, instead
  of driving branch buffers.
* Global route runs 10 congestion iterations a round, with which ndr-1 had
  ended with no overflow.

t1 reached 317.7 ps and 55.9 ps of skew at the clock stage. After global
route it read 345.2 ps and 82.9 ps. Global route gave up the trunk's rule on
six nets:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_spine_west_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_spine_buffer_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_column_pair3_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_tap_pair3_north
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_tap_pair3_spine_high
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_tap_pair3_south

The pair3 column lost its layers too. Its guides lay on M5 (235 um) and
M6 (53 um), while the other pair columns ran about 218 um on M7. M7 was 3.7%
used over the block, so the cause was local. The column's x of 254.1 um
lies on the grid's M7 strap pair at 253.4 to 254.6 um, while the pair0 to
pair2 columns lie 1.5 um or more from a strap. The pair3 legs' inputs came
at 211.4 and 230.0 ps, against 190 to 199 ps at every other tap, and the
pair3 south tap held the latest sinks.

t1 was routed with 0 violations in 30 min at 6 threads, and the ECO stage
read setup +12.2 ps and hold +2.8 ps on extracted wires before its repair,
+13.7 and +6.8 ps after it, with 41 cells added. Global route's repair
placed 4,952 hold buffers, against 6,904 in make-signoff-6. The clock check
with the ECO stage's extraction:

.. code-block:: text

   FAIL  insertion: core_clk latest arrival 350.9 ps, limit 350 ps
   FAIL  skew: core_clk spread 80.6 ps over 9444 sinks, limit 80 ps
   PASS  insertion: lite_clk latest arrival 380.9 ps, limit 420 ps
   PASS  skew: lite_clk spread 57.1 ps over 167 sinks, limit 80 ps

Global route of t1 returned a failing exit code after it had written its
database and reports, and its log ends before the last incremental route's
messages. The cause was not found in this session. A run that stops there
is resumed by make from the written database.

Trial t2: inverters in the trunk
--------------------------------

t2 was t1 with ``CKINVDCx20`` in place of the spine buffer and the two
half-spine buffers, which keeps the clock's polarity. The inverter's stage
is faster (20.8 against 33.8 ps into 40 fF), but its input takes 11.9 fF
against 2.35 fF, and the clock stage read 322.3 ps and 64.8 ps against t1's
317.7 and 55.9 ps. It was not taken.

Trial t3: strap clearance, smaller copies, free trees and legs
--------------------------------------------------------------

t3 (c2bafee) keeps every column's vertical run 1.5 um clear of the M7
straps, which moves the pair3 column to 256.1 um and the west inner column
by 0.1 um. It copies a tap cell for every six leaves, not twelve. A tap
buffer whose free tree is more than 20 ps ahead of its tap's deepest tree is
made one size smaller a round, down to ``BUFx3``. The free trees of t1
arrived up to 43 ps before their tap's deepest tree at global route, and
padding is not allowed on the free side. t3a stopped there and read 314.6 ps
and 53.4 ps, with the taps still 46.2 ps apart after the leg rounds, because
the smallest leg was ``BUFx6f``. t3 lets the legs go down to ``BUFx2``, and
a leg that overshoots after a step down goes back up and stays, since the
small sizes step by more than the 6 ps tolerance. t3 read 316.4 ps and 52.1
ps at the clock stage.

.. list-table:: Core clock at SS
   :header-rows: 1

   * - Run
     - Clock stage
     - Global route
     - Extracted (flow)
     - Lite, extracted
   * - make-signoff-6
     - 386.4 / 80.9 ps (M5 wires)
     - 392.9 / 76.1 ps
     - 384.7 / 84.8 ps (sign-off)
     - 411.7 ps
   * - t1
     - 317.7 / 55.9 ps
     - 345.2 / 82.9 ps
     - 350.9 / 80.6 ps
     - 380.9 ps
   * - t2
     - 322.3 / 64.8 ps
     - not run
     - not run
     - \-
   * - t3a
     - 314.6 / 53.4 ps
     - not run
     - not run
     - \-
   * - t3
     - 316.4 / 52.1 ps
     - see the release run
     - see the release run
     - \-

The clock stage still reads about 28 ps less than global route on the
latest sinks. The estimate gives every clock net the trunk's wire, while
the leaf nets route on M2 to M4 at two to three times its resistance, so
the largest leaves are the most underrated. Not checked: the clock stage's
estimate against global route per tap for t3, and the lite tree at the
clock stage, which reads 428.8 ps there against 380.9 ps extracted in t1.
