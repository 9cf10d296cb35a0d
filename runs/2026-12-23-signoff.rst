.. ============================================================================
.. 2026-12-23-signoff.rst  Sign-off command on the routed database of route-1
.. ============================================================================

Sign-off of route-1
===================

The sign-off command (signoff 1.6d) ran on the final database, GDS and
netlist of route-1 (commit bf9450e, fill by the finish stage of 8775393) in
three runs with --only, each with its own output folder:

- signoff-r1: placement, macros and routing (commit ac81b2c);
- signoff-t1: the timing group (commit 1f99cbb). Its parasitics, electrical,
  slack and corners checks finished; the run was stopped with the session
  before clocks, sdc, constrained and exceptions were reached;
- signoff-r2: every other check that reads the layout or the final netlist
  (commit 1f99cbb, started at 07:18 on 2026-12-23, 61 minutes).

The function checks (lock, design, bench, coverage, mutants) had passed in
CI on the same RTL. The verdicts, taken together, cover every check of the
command; goals and record errored in signoff-r2 only because the bench was
not part of that --only run and runs/signoff.csv had no row yet.

Results
-------

.. code-block:: text

   PASS  placement    4 of 4 items passed          (signoff-r1)
   PASS  macros       11 of 11 items passed        (signoff-r1)
   PASS  routing      6 of 6 items passed          (signoff-r1)
   PASS  parasitics   3 of 3 items passed          (signoff-t1)
   FAIL  electrical   7 of 13 items passed         (signoff-t1)
   FAIL  slack        40 of 48 items passed        (signoff-t1)
   PASS  corners      11 of 11 items passed        (signoff-t1)
   PASS  size         2 of 2 items passed          (signoff-r2)
   FAIL  structure    5 of 7 items passed          (signoff-r2)
   PASS  equiv        6 of 6 items passed          (signoff-r2)
   PASS  gatesim      24 of 24 items passed        (signoff-r2)
   PASS  grid         7 of 7 items passed          (signoff-r2)
   PASS  lvs          7 of 7 items passed          (signoff-r2)
   PASS  drc          3 of 3 items passed          (signoff-r2)
   PASS  rtl          6 of 6 items passed          (signoff-r2)
   PASS  crossings    3 of 3 items passed          (signoff-r2)
   PASS  exceptions   3 of 3 items passed          (signoff-r2)
   FAIL  clocks       8 of 13 items passed         (signoff-r2)
   PASS  constrained  19 of 19 items passed        (signoff-r2)
   PASS  sdc          21 of 21 items passed        (signoff-r2)
   PASS  power        3 of 3 items passed          (signoff-r2)
   PASS  ir           2 of 2 items passed          (signoff-r2)
   N/A   antenna, frozen, rebuilt, levels, faults

Figures from signoff-r2: power 124.9 mW on the workload, of which 110.3 mW
is the SRAM macros' (their Liberty only, an estimate); static IR drop 2.03%
(14.2 mV) with the supplies on the 34 M9 pin shapes of each rail; no DRC
violation in the 168 windows of 840 that the deck ran on, with 97,021
markers in the 17 rules that the command does not judge; 77,059 cells in
the synthesized netlist.

The misses and their causes
---------------------------

Electrical (signoff-t1): 9,939 pins over the slew limit at SS.

.. code-block:: text

   fail slew/func/SS: 9939 pins over; worst g_generator[0].u_generator.wr_addr[28]$_DFF_P_/SE 739.1 ns (at most 0.32)

The scan enable net reached its 9,579 SE pins unbuffered: the flow read the
functional constraints, whose case analysis holds scan_en at 0, and
repair_design leaves a constant net alone. The other 291 pins hang on the
one TIELO cell of the synthesized netlist, which drove 312 pins with 20 ns
of slew, for the same reason. Fixed in f8dead2: the flow reads its own
constraints (sdc/tlbx_flow.sdc) with scan_en and scan_mode free, and the
placement stage runs repair_tie_fanout.

Slack (signoff-t1):

.. code-block:: text

   fail setup/func/SS: -0.0348 ns, u_scrubber.fetch_valid$_SDFF_PP0_/QN to u_history.g_bank[0].u_low.u_macro/wd_in[27]; 14 of 21724 endpoints miss
   fail hold/func/FF: -0.010373 ns, u_lite_slave.write_data[10]$_DFF_P_/QN to u_regs.vpn_hi_written[10]$_SDFF_PP0_/D; 19 of 21724 endpoints miss
   fail hold/shift/FF: -0.094503 ns, u_lite_slave.write_data[10]$_DFF_P_/QN to u_regs.vpn_hi_written[10]$_SDFF_PP0_/D; 249 of 21736 endpoints miss
   fail output_hold/shift/FF: -0.077212 ns, u_lite_slave.lite_rdata[14]$_DFF_P_/QN to lite_rdata[14]; 37 of 359 endpoints miss

- The setup misses end at SRAM write-data pins of history bank 0 through a
  long net with two hold buffers on it; global route had read +11.0 ps. The
  typical-only SRAM view makes these figures estimates.
- The shift-mode hold misses come from the clocking: in shift the AXI4-Lite
  root multiplexer took scan_clk straight from its port, so the lite flops
  were clocked 328 ps ahead of the core flops at FF (256.5 against 584.6 ps
  in a probe of the cts-1 database with scan_clk defined), and every
  lite-to-core path and lite output missed hold. The flow never saw this,
  since it repaired against the functional mode only. Fixed in f8dead2: the
  lite root's scan input is the core root (an RTL change with this report
  as its reason), and the flow's constraints add scan_clk after the tree.
- The functional hold misses of 10 ps and the setup misses are what the
  estimate at global route did not see. The global-route margins went from
  10 to 20 ps, and a new ECO stage repairs on extracted parasitics.

Structure (signoff-r2): 161 constant outputs and 82 unread inputs were not
listed. Each one is a field that the interface fixes (the low address bits
of an 8-byte entry, the one-beat burst, the zero and ignored record fields,
the lane's own tag and agent bit), and signoff/tlbx.toml now lists them
under [[allow]] with that reason (413f50f).

Clocks (signoff-r2):

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.11499 ns (at most 0.0625), u_inv_port.mmu_inv_data[53]$_DFF_P_/CLK at 0.3803, mean 0.4953; 91 of 892 port registers over
   fail slew/func/TT: 143.37 ps (at most 60), u_axi_writer.w_busy$_SDFF_PP0_/CLK; 23 of 9590 pins over

- Port skew is the tree's skew seen at the port registers: the leaf-gated
  branches arrive from 446 to 597 ps at SS, and the mean is 495 ps. It is
  the same open item as the clock skew target.
- Clock slew: u_axi_writer.w_busy hangs on a repair buffer (max_length5317)
  in a mid-level net of the tree, 94 um from it, not on a leaf buffer. Not
  mended yet.

Not judged by the command and open: clock insertion and skew against the
requirements' own limits (the clock check), and the idle power share on the
final netlist.
