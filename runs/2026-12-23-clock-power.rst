.. ============================================================================
.. 2026-12-23-clock-power.rst  Where the idle clock power goes
.. ============================================================================

power-cts-1 and cts-x1
======================

The idle share was 17.3% on route-1's final netlist, against the limit of
15%. To find the cause, the idle and full-load activities were taken on the
netlist of the cts stage of make-signoff-2 (commit c4ed087), written from
5_cts.odb, without parasitics, and the idle power was broken down by
instance (``report_power -instances`` with the idle activity).

Result of ``make idle_power`` on that netlist (power-cts-1):

.. code-block:: text

   full   23.402 mW  100.0% of pins annotated
   idle    4.110 mW  100.0% of pins annotated
   idle share 17.6% of full load, limit 15%
   IDLE POWER FAIL

The idle power by cell kind, from the instance report:

.. list-table:: Idle standard-cell power by kind, power-cts-1
   :header-rows: 1

   * - Cells
     - Count
     - Idle power (mW)
   * - Latency-balancing delay buffers (delaybuf_*, BUFx12 SLVT)
     - 114
     - 1.000
   * - Leaf clock buffers (clkbuf_leaf_*)
     - 360
     - 0.718
   * - Other clock tree buffers
     - 484
     - 0.234
   * - Flops (clock pin power of the free and open branches)
     - 9,590
     - 1.077
   * - Everything else (data buffers, logic, clock gates, tie cells)
     - about 77,000
     - 1.08

The clock tree builder balances each gated subtree against the free
branches. A root gate's subtree is deep (three tree levels before the gate,
six after it in cts-2), so the builder pads every free branch and every
macro up to it. It does so with chains of up to eight BUFx12 cells on the
always-running side of the gates, for example::

   delaybuf_20_core_clk  in max_length6544      out delaybuf_21_core_clk
   ...
   delaybuf_27_core_clk  in delaybuf_26_core_clk out clkbuf_leaf_14_clk

Those 114 cells take a quarter of the idle power, and they also set the
insertion delay of the free branches. The idle figure cannot meet 15%
while they stand.

Tree without latency balancing (cts-x1)
---------------------------------------

The tree was built again from the same placed database with
``-no_insertion_delay`` added, which turns the balancing off, and measured
by the clock check at SS with estimated wires, before timing repair. The
baseline was built the same way.

.. list-table:: Clock check at SS, before timing repair
   :header-rows: 1

   * - Figure
     - Baseline (cts options of c4ed087)
     - With -no_insertion_delay
   * - Delay buffers
     - 114
     - 0
   * - core_clk latest arrival (ps)
     - 596.0
     - 707.2
   * - core_clk skew (ps)
     - 493.2
     - 604.4
   * - lite_clk latest arrival (ps)
     - 673.6
     - 715.5
   * - lite_clk skew (ps)
     - 36.0
     - 109.8

Without the balancing the tree is worse on every figure, so the option was
not taken. ``-delay_buffer_derate 0`` was also tried and changed nothing
(the same 114 delay buffers). The cure is a shallower gated subtree, so
that the free branches need no padding. That changes the clock structure,
and is left open with the insertion-delay, skew and idle-power rows in
signoff/pending. The idle power of the cts-x1 tree was not measured.
