# TLBX: TLB shootdown race exerciser

TLBX is a block of server-processor validation silicon that sits beside the MMU of one core cluster. Twelve agents send randomized translation requests and barriers to the MMU over two request lanes. Four mutation generators rewrite tracked page table entries in memory over an AXI4 write master and shoot them down on the MMU's invalidation port. Two check lanes hold every returned translation against the history of its page, kept in eight SRAM banks, and raise the debug cross-trigger within 9 cycles of an illegal return. The block is hardened flat as the level `tlbx` in ASAP7 with the yield-approved cell list, at an 800 MHz core clock, with 22 SRAM macros.

![Placed tlbx, run place-3](runs/img/2026-12-23-place-3.png)

The picture shows run place-3: the eight history bank pairs in two rows with their read pins towards the spine, the wider gap between the middle pairs of the south row where the clock enters, the OAT pairs at the west end, the capture pair at the south-east corner and the logic in the spine.

**The design is not signed off.** Every check of the sign-off command has run on the routed design of route-1 (runs signoff-r1, signoff-t1 and signoff-r2, runs/2026-12-23-signoff.rst). Placement, macros, routing, grid, DRC, LVS, equivalence, RTL match, gate simulation, crossings, constraints, power and IR pass there; slack, electrical, structure and clocks fail, and each miss stands in signoff/pending with its figure and cause. The flow has since been changed for those misses and rerun to a routed database with no router violation (route-2, make-signoff-1), but that database has not been through the sign-off command, and `make signoff` from a clean checkout has not run to its end (runs/2026-12-23-release.rst). The clock trees miss their insertion-delay and skew limits, and the idle power share is over its limit on the final netlist.

## Targets and measured results

Each figure names the run that made it and the commit of that run. The runs table and a record of each run are kept under runs/.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, both modes, SS, 5% OCV | WNS >= 0 | -34.8 ps at sign-off (func SS, to SRAM write data, 14 endpoints); +13.9 ps at global route after the flow fixes | signoff-t1 on route-1, 1f99cbb; grt-2, f8dead2 | open |
| Hold, both modes, SS and FF | WNS >= 0 | -10.4 ps func FF, -94.5 ps shift FF (249 endpoints) at sign-off; +17.1 ps at global route with the shift clocking | signoff-t1 on route-1, 1f99cbb; grt-2, f8dead2 | open |
| Clock skew | <= 80 ps | 493.2 ps over all core sinks at SS (the divider, clocked at about 100 ps, included), 136.7 ps over the leaf-gated branch; every root gate branch within 80 ps; lite 36.0 ps | cts-2, f8dead2 (route-1: 524 ps) | open |
| Insertion delay | <= 350 ps core, <= 420 ps lite | 596.0 ps core, 579.7 ps lite at SS | cts-2, f8dead2 (route-1: 625 and 603 ps) | open |
| Idle standard-cell power | <= 15% of full load | 17.3% (5.095 of 29.488 mW), route-1 final netlist with SPEF, TT; 10.8% on the synthesized netlist without parasitics | views of route-1, 1f99cbb | open |
| Static IR drop per rail | <= 3% | 2.03% (14.2 mV) at the workload's power, supplies on the M9 pins | signoff-r2 on route-1, 1f99cbb | met on route-1 |
| Power on the workload | reported | 124.9 mW, of which 110.3 mW the SRAMs (Liberty only, estimate) | signoff-r2 on route-1, 1f99cbb | reported |
| DRC, LVS | clean | no violation in the 168 windows the deck ran; LVS 7 of 7 (no ASAP7 device deck: connectivity traced) | signoff-r2 on route-1, 1f99cbb | met on route-1 |
| Flops behind clock gates | >= 90% | 91.1% (8,736 of 9,589) | route-1, bf9450e | met |
| SLVT share of instances | <= 32% | 1.5% | grt-1, bf9450e | met so far |
| Instances outside the approved list | none, every saved stage | none in the place-3, cts-1 and grt-1 databases | place-3, cts-1, grt-1, bf9450e | met so far |
| Checks per kcycle, uniform workload | >= 1,500 | 1,648 | bench on 10d2419 (test=workload) | met |
| Checks per kcycle, no bank conflict | >= 2,000 | 2,000 | bench on 10d2419 (test=peak) | met |
| Trigger latency | <= 9 cycles | 7 | bench on 10d2419 (test=stale) | met |
| Starting utilization | 46% | 46.01% at the floorplan, 48.7% placed | place-3, bf9450e | met |
| Outline aspect | 3:2 | 340.42 x 226.80 um core (1.501) | place-3, bf9450e | met |
| Scan | 12 chains within 5% | 9,579 scan flops in 12 chains of 798 to 799, one lockup latch; shift simulation passes | place-3, scan-1 | met at global route |
| Coverage | 90% of lines and branches | 98.9% and 98.3% | mutants-4, 0792e07 | met |
| Size | about 50,000 cells | 77,081 cells with 12 agents | place-3 netlist, bf9450e | 1.5 times the plan |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | mutants-4, 0792e07 | met |

Figures that rest on the SRAM macros use their typical-only timing view and are estimates.

## RTL freeze

The RTL is frozen at commit 10d2419. Later RTL changes need a reason from a report, a review or a failing test. One has been made since: in f8dead2 the lite root multiplexer takes scan_clk from the core root, for the shift-mode hold misses of the sign-off run on route-1. Review finding B1 (the order of two capture records that wait together) is such a reason and is left for the next change.

## Scan

Every functional flop is a scan flop in one of 12 chains, stitched by location on the placed database by flow/scan.tcl, which also writes the chain description (views/tlbx_scan_chains.txt, generated, with its generator named in its first line). The flops left out of the chains are the two reset synchronizers (`u_clocks.u_core_sync`, two stages, and `u_clocks.u_lite_sync`, four stages), the three one-stage reset copies beside the port groups, and the lite_clk divider (`u_clocks.lite_divider`), which is the root of the lite_clk tree. The synchronizer stages are flops with asynchronous set and reset, for which ASAP7 has no scan twin. One lockup latch stands where chain 8 passes from the lite_clk flops to the core_clk flops.

## What is closed and what is open

Closed: the specification and interface documents, the review table, both Murphi models, the full-size RTL of every unit, pipelined until placement meets the period at SS, the self-checking bench with its three figures met, the mutant and coverage checks in CI, the approved cell list and its audit, the SDCs of both modes, synthesis, the floorplan, the power grid, placement with 12 stitched scan chains, the clock trees, global routing with no overflow, detailed routing with no router violation, the scan shift simulation, the four-state reset simulation and the idle power script.

Open:
- The clock trees miss insertion delay (596 ps core, 580 ps lite at SS in cts-2, against 350 and 420) and skew (493 ps over all core sinks). A gated path spends 114 ps in three tree levels before its root gate and 217 ps in six after it; larger buffers did not help. The tree needs another structure (runs/2026-12-23-release.rst).
- The sign-off run on route-1 failed slack, electrical, structure and clocks (runs/2026-12-23-signoff.rst). The fixes are in the flow from f8dead2: the flow's own constraints (sdc/tlbx_flow.sdc) leave scan_en and scan_mode free so that scan_en is buffered and the shift clocking is repaired, the lite root takes scan_clk from the core root (RTL change, reason in that record), tie fan-out is repaired, global-route margins are 20 ps, and the constant outputs and unread inputs are listed with reasons. route-2 was built with them, but has not been through the sign-off command.
- `make signoff` from a clean checkout has not run to its end. Its first attempt (make-signoff-1) stopped when the new ECO stage (flow/eco.tcl) crashed in the detailed router; the stage is out of the chain and runs alone as `make eco`.
- Idle power is 17.3% of full load on route-1's final netlist with its parasitics, against 15%; the clock network takes half of it.
- Clock slew: 23 flops hang on a repair buffer in a mid-level tree net (143 ps at TT against 60).
- design.json's flow SDC entry still names the two mode SDCs; the flow reads sdc/tlbx_flow.sdc, which reads the functional one.
- The design is 1.5 times its planned size. The OAT, the history read buses and the check lanes are 2 to 5 times their planning figures.
- Review finding B1: two lane records that wait together are written in turn between the lanes, which the specification now states.

## Using the repository

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model` only, Debian's `rumur`. The test command is

    signoff run signoff/tlbx.toml --only lock,design,bench,mutants,coverage

and `.ci/run` runs it, then the flow through placement with its checks. A run from a clean clone with an empty HOME took 32 minutes (commit 9cb0a55), against an aim of 20. Synthesis, placement with its setup repair, the power-grid analysis, the two placement gates and the mutants take most of it.

| Target | What it does |
|---|---|
| `make approved` | derives the approved cell list and filtered Liberty from the installed libraries |
| `make synth` | ORFS synthesis with the project's Yosys script |
| `make floorplan pdn place` | the project's own stages, each saving a database under build/pnr; placement swaps in scan flops and stitches the chains |
| `make cts groute route gds` | clock trees, global and detailed routing with fill, and the GDS streamed with the platform's KLayout technology |
| `make eco` | timing repair on extracted parasitics and rerouting of the changed nets on the routed database; out of the chain since its detailed route crashed in make-signoff-1 |
| `make views` | the hand-off views: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, both SDCs, the chain description and the audit of the final netlist |
| `make signoff` | every stage to GDS, the views, the whole sign-off run with --record and the project's own checks |
| `make scan_chains`, `make scan_sim` | copy the chain description to views/, and flush a pattern through every chain of a netlist at 100 MHz |
| `make signoff-place` | fails on an unmatched constraint, an unconstrained endpoint, a misplaced macro or an unconnected supply |
| `make check_floorplan` | holds the placed design to the floorplan, pin, layer and scan rules |
| `make audit AUDIT=FILE` | audits a netlist or database against the approved list and reports the SLVT share |
| `make selftest` | shows each own check rejecting its bad input |
| `make clock_check` | insertion delay, skew by root gate branch and clock-gate share of the final database, at SS and FF |
| `make utilization_check` | holds the core to the 46% sizing rule, reports the final utilization and the SLVT share |
| `make audit_stages` | audits the synthesized netlist and the netlist of every saved stage database against the approved list |
| `make checks_selftest` | shows the clock and utilization checks rejecting their bad inputs |
| `make bench` | the twelve bench runs under Verilator outside sign-off |
| `make model` | both Murphi models (outside CI) |
| `make xsim` | four-state reset simulation of a netlist under Icarus (`XSIM_NETLIST`, default the synthesized one) |
| `make idle_power` | idle against full-load standard-cell power from gate-level activity (`POWER_NETLIST` and `POWER_SPEF`, default the final ones) |
| `make xsim_selftest`, `make idle_power_selftest` | show both scripts rejecting their bad inputs |
| `make test`, `make early` | sign-off function checks, and the early check of the placed database |

`build/` is not committed. Every result is rebuilt from committed files.

## Documents

- Specification: doc/spec.rst
- Interface (ports, registers, records and ordering): doc/interface.rst
- Review table: doc/design_review.rst
- Runs: runs/runs.rst
