# TLBX: TLB shootdown race exerciser

TLBX is a block of server-processor validation silicon that sits beside the MMU of one core cluster. Twelve agents send randomized translation requests and barriers to the MMU over two request lanes. Four mutation generators rewrite tracked page table entries in memory over an AXI4 write master and shoot them down on the MMU's invalidation port. Two check lanes hold every returned translation against the history of its page, kept in eight SRAM banks, and raise the debug cross-trigger within 9 cycles of an illegal return. The block is hardened flat as the level `tlbx` in ASAP7 with the yield-approved cell list, at an 800 MHz core clock, with 22 SRAM macros.

![Placed tlbx, run place-2](runs/img/2026-12-22-place-2.png)

The picture shows run place-2: the eight history bank pairs in two rows with their read pins towards the spine, the OAT pairs at the west end, the capture pair at the south edge and the logic in the spine and the east end.

**The design is not signed off.** It has been placed but not yet taken through scan stitching, clock tree, routing or a whole sign-off run, and placed timing misses the core clock by 588 ps.

## Targets and measured results

Each figure names the run that made it and the commit of that run. The runs table and a record of each run are kept under runs/.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, both modes, SS, 5% OCV | WNS >= 0 | -587.9 ps (func, placed, ideal clocks) | place-2, 3d6d5d3 | open |
| Hold, both modes, SS and FF | WNS >= 0 | +10.1 ps (func, synthesis, SS, ideal clocks) | synth-2, 01bda46 | not measured after placement |
| Clock skew | <= 80 ps | no clock tree yet | | open |
| Insertion delay | <= 350 ps core, <= 420 ps lite | no clock tree yet | | open |
| Idle standard-cell power | <= 15% of full load | 10.8% (1.256 of 11.580 mW), synthesized netlist, TT, no parasitics (estimate) | power-1, 151995c | met on the synthesized netlist only |
| Flops behind clock gates | >= 90% | 92.1% (8,734 of 9,488) | synth-2, 01bda46 | met at synthesis |
| SLVT share of instances | <= 32% | 0.0% synthesis, 0.5% placement | synth-2, place-1b | met so far |
| Instances outside the approved list | none, every saved stage | none in the netlist and the placed database | synth-2, place-1b | met so far |
| Static IR drop per rail | <= 3% | 0.55% VDD, 0.94% VSS (SRAM power only, estimate) | place-1b grid, f3843eb | partial |
| Checks per kcycle, uniform workload | >= 1,500 | 1,641 | bench-1 (test=workload), 2645395 | met |
| Checks per kcycle, no bank conflict | >= 2,000 | 2,000 | bench-1 (test=peak), 2645395 | met |
| Trigger latency | <= 9 cycles | 7 | bench-1 (test=stale), 2645395 | met |
| Starting utilization | 46% | 46.01% at the floorplan, 48.6% placed | place-2, 3d6d5d3 | met |
| Outline aspect | 3:2 | 340.42 x 226.80 um core (1.501) | place-1b, f3843eb | met |
| Scan | 12 chains within 5% | 9,200 scan flops, chains not stitched | place-2, 3d6d5d3 | open |
| Size | about 50,000 cells | 75,914 cells with 12 agents | place-2 netlist, 3d6d5d3 | 1.5 times the plan |
| Mutants | 26 of 30, 14 of 20 | 21 of 30, 15 of 20 | mutants-2, fa3a8d3 | open (tb/pending) |

Figures that rest on the SRAM macros use their typical-only timing view and are estimates.

## What is closed and what is open

Closed: the specification and interface documents, the review table, both Murphi models, the full-size RTL of every unit, the self-checking bench with its three figures met, the approved cell list and its audit, the four-state reset simulation and the idle power script, the SDCs of both modes, synthesis, the floorplan, the power grid and placement with scan flops and clock gates in place, and `signoff --early` on the placed database.

Open:
- Placed timing: -587.9 ps at SS with ideal clocks. The worst paths are the agents' request path through the arbiter's grant, the clock-gate enable logic, the OAT timeout scan into the agents' counters and the lane queue into the OAT timeout record. They need RTL pipelining and timing repair in the flow.
- The mutant score (tb/pending).
- The design is 1.5 times its planned size. The OAT, the history read buses and the check lanes are 2 to 5 times their planning figures.
- Scan stitching, clock tree, routing, GDS, the hand-off views and the whole sign-off run. RTL freeze has not been declared.
- The project's own scan shift simulation is not written yet. The four-state reset simulation and the idle power figure have run on the synthesized netlist only, and must be repeated on the final netlist with its parasitics.

## Using the repository

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model` only, Debian's `rumur`. The test command is

    signoff run signoff/tlbx.toml --only lock,design,bench,mutants,coverage

and `.ci/run` runs it, then the flow through placement with its checks. A run from a clean clone with an empty HOME took 27 minutes, against an aim of 20; synthesis, the power-grid analysis and the mutants take most of it. The coverage check was added after that run and takes about 90 s on its own.

| Target | What it does |
|---|---|
| `make approved` | derives the approved cell list and filtered Liberty from the installed libraries |
| `make synth` | ORFS synthesis with the project's Yosys script |
| `make floorplan pdn place` | the project's own stages, each saving a database under build/pnr |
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
