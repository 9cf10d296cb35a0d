.. ============================================================================
.. 2026-12-23-checks.rst  Coverage, four-state reset and idle power
.. ============================================================================

Coverage, Four-State Reset Simulation and Idle Power
====================================================

Coverage
--------

Run coverage-1 (commit aebee80) ran the sign-off coverage check over the
twelve bench runs. Both figures were already well above the 90% bar, so no
stimulus was added and no exclusion was needed. The check now runs in the
test command and in CI.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 86 s
   lines     98.721 % (at least 90), 1467 of 1486 covered
   branches  98.087 % (at least 90), 564 of 575 covered

Of the eleven points left, three are the ``default`` arms of state
machines in which every named state has its own arm, so only an unused code
reaches them. The others are rare arms: the OAT write
buffer taking a record in the cycle in which it drains, four arms of the OAT
timeout scan, the update engine's wait counter at its limit, and the third
choice of the bit that a generator flips to make its new entry differ. The
bench runs took 5.9 s together under ``signoff run --only design,bench``,
against the 40 s allowed.

Four-State Reset Simulation
---------------------------

Run xsim-1 (commit 1111ada) simulated the synthesized netlist of the
pipelined RTL (77,081 cells) under Icarus from an all-unknown start.
Cell models were written from the typical Liberty of the approved kit, and
the wrapper cells and macros used the project's own models. The clock stays
unknown until both resets have asserted at their minimum length, and every
data input stays unknown while its valid is low. The first sample is taken
before any clock edge, so only the asynchronous assertion of the
synchronizers can force the ready and valid outputs low there. A short
register program then starts initialization.

.. code-block:: text

   XSIM 3000 cycles, 3001 samples, 8 register accesses, 4 memory writes, 0 failures
   XSIM PASS

The table below gives when each control output must be known.

.. list-table:: Rules of the four-state simulation
   :header-rows: 1

   * - Output
     - Known from
     - Also
   * - every ``*_valid`` and ``*_ready`` output
     - the assertion of either reset
     - low while its domain's reset is asserted
   * - ``xtrig_out``
     - the first ``core_clk`` edge in reset
     -
   * - ``core_lite_phase``
     - the third ``core_clk`` edge after ``rst_n`` rises
     -

``core_lite_phase`` is unknown until then because the divider runs through
reset and is cleared only after the release. Its bad input replaces the
synchronizer cell with one whose reset waits for a clock edge. The
simulation then reports all fourteen ready and valid outputs unknown at
the first sample, and the lite outputs and ``xtrig_out`` after the first
edge too.

Idle Power
----------

Run power-1 (commit 151995c) measured standard-cell power on the same
synthesized netlist, with no parasitics, at the typical corner (TT, 0.7 V,
25 C) for both activities. The workload run gives full load over its
measurement window (``load_start_ns`` to ``load_end_ns``, about 9,220 cycles), and
the parked run gives idle over ``idle_start_ns`` to ``idle_end_ns``
(8,192 cycles). Each run is simulated twice on the netlist under Verilator,
once whole for its window and its verdict, then again with SAIF recording
over the window. Every one of the 263,190 pins was annotated in both.

.. list-table:: Standard-cell power on the synthesized netlist, no parasitics (estimate)
   :header-rows: 1

   * - Group
     - Full load (mW)
     - Idle (mW)
   * - sequential
     - 4.522
     - 0.413
   * - combinational
     - 6.306
     - 0.716
   * - clock
     - 0.751
     - 0.127
   * - standard cells
     - 11.580
     - 1.256

Idle is 10.8% of full load, against the specification's 15%. The macros
are left out, since their power is a fixed figure. The figure leaves out
wire capacitance and the clock tree, which add to both activities, and must
be taken again on the final netlist with its parasitics.

Two faults turned up on the way. Verilator 5.046 stops with an internal
error in V3Localize when the bench is traced, unless its gate optimization
is off. With that optimization on, the untraced netlist run also placed its
workload window 385 ns later than the RTL run, while with it off the two
runs agree cycle for cycle, so the power build keeps it off. Verilator also
counts a SAIF file's duration from time zero rather than from the start of
recording, so the script sets the duration to the window before OpenSTA
reads it.

The script rejects an idle activity that covers 0.3% of the pins and the
full-load activity given as idle (100.0%). The gate-level build takes about
15 minutes, the two recordings 10 minutes and the power analysis 5 minutes.
