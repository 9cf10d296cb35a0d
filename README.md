# TLBX: TLB shootdown race exerciser

TLBX is a block of server-processor validation silicon that sits beside the MMU of one core cluster. Twelve agents send randomized translation requests and barriers to the MMU over two request lanes. Four mutation generators rewrite tracked page table entries in memory over an AXI4 write master and shoot them down on the MMU's invalidation port. Two check lanes hold every returned translation against the history of its page, kept in eight SRAM banks, and raise the debug cross-trigger within 9 cycles of an illegal return. The block is hardened flat as the level `tlbx` in ASAP7 with the yield-approved cell list, at an 800 MHz core clock, with 22 SRAM macros.

![Routed tlbx, run make-signoff-11](runs/img/2026-12-25-make-signoff-11-final.png)

The picture shows the final database of make-signoff-11: the eight history bank pairs in two rows with their read pins towards the spine, the wider gap between the middle pairs of the south row where the clock enters, the OAT pairs at the west end, the capture pair at the south-east corner and the logic in the spine.

**The design is not signed off.** This revision mends seven faults found at the ports of the block (review findings B2 to B8, listed under RTL freeze), and each has a bench run that fails on the RTL before it. Its layout, make-signoff-11 (f4b7edf, with the ECO stage of b5d30aa), is the layout of the committed views. Its sign-off run (signoff-11) passed 27 checks, among them slack in both modes at SS, TT and FF, clocks, electrical rules, parasitics, DRC, LVS with no open net, routing with no violation, IR drop, power, crossings, equivalence with the synthesized netlist, the gate-level bench, coverage, mutants, lock and rebuilt. The outline goal passes with a die of 80,355 um2, and the goals check failed only on a pending row that this revision removes. One check stays open: the final netlist does not match the RTL by the `rtl` check (3,005 registers' next states differ), and its cause is not yet found. It stands in signoff/pending (runs/2026-12-25-make-signoff-11.rst, runs/2026-12-25-make-signoff-10.rst).

## Targets and measured results

Each figure names the run that made it and the commit of that run. The runs table and a record of each run are kept under runs/. make-signoff-11 ran the files of f4b7edf with the ECO stage of b5d30aa, and its synthesis was reused from make-signoff-9 (same inputs).

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, both modes, SS, 5% OCV | WNS >= 0 | +22.8 ps (func SS), +612 ps (shift SS) | make-signoff-11, f4b7edf | met |
| Hold, both modes, SS and FF | WNS >= 0 | +11.4 ps (func FF), +10.2 ps (shift FF) | make-signoff-11, f4b7edf | met |
| Clock skew | <= 80 ps | 68.4 ps core and 79.5 ps lite at SS, 42.9 ps core at FF, sign-off parasitics, divider left out; port skew 33.1 ps core and 49.0 ps lite passes | make-signoff-11, f4b7edf | met, lite with 0.5 ps to spare |
| Insertion delay | <= 350 ps core, <= 420 ps lite | 338.4 ps core, 400.3 ps lite at SS from the pin; 226.0 ps core at FF | make-signoff-11, f4b7edf | met |
| Clock slew | <= 60 ps at TT | 28.6 ps | make-signoff-11, f4b7edf | met |
| Idle standard-cell power | <= 15% of full load | 12.4% (3.605 of 28.997 mW, TT) on the final netlist with SS parasitics | make-signoff-11, f4b7edf | met |
| Static IR drop per rail | <= 3% | 1.89% VDD, 1.81% VSS (13.2 mV) | make-signoff-11, f4b7edf | met |
| Power on the workload | reported | 123.9 mW, the SRAMs from their typical-only view (estimate) | make-signoff-11, f4b7edf | reported |
| DRC, LVS | clean | drc and lvs pass, 0 of 99,439 nets open (no ASAP7 device deck for LVS: connectivity traced) | make-signoff-11, f4b7edf | met |
| Routing rules | no violation | 0 violations, 0 opens, 0 shorts | make-signoff-11, f4b7edf | met |
| Final netlist against the RTL | match | 46 outputs, 3,005 registers and 2,211 macro inputs differ (`rtl` check) | make-signoff-11, f4b7edf | open |
| Outline | die <= 80,500 um2 | 80,355 um2 (346.46 x 231.93 um) | make-signoff-11, f4b7edf | met |
| Flops behind clock gates | >= 90% | 95.0% (9,335 of 9,827), no register behind two gates or behind a gate below its tap | make-signoff-11, f4b7edf | met |
| SLVT share of instances | <= 32% | 1.4% of logic cells | make-signoff-11, f4b7edf | met |
| Instances outside the approved list | none, every saved stage | none in the synthesized netlist or any saved stage database | make-signoff-11, f4b7edf | met |
| Checks per kcycle, uniform workload | >= 1,500 | 1,655 | func-3, 0e09c49 (test=workload) | met |
| Checks per kcycle, no bank conflict | >= 2,000 | 2,000 | func-3, 0e09c49 (test=peak) | met |
| Trigger latency | <= 9 cycles | 7 with no barriers (test=stale); not met with barriers on the other lane by review finding D1 | func-3, 0e09c49 | open |
| Starting utilization | 46% | 46.04% at the floorplan, 48.55% placed | ci-17, b5d30aa | met |
| Outline aspect | 3:2 | 346.46 x 231.93 um die (1.494), 343.01 x 228.69 um core (1.500) | ci-17, b5d30aa | met |
| Scan | 12 chains within 5% | 9,816 scan flops in 12 chains of 818, one lockup latch; shift simulation of the final netlist passes (1,074 cycles, 3,072 bits) | make-signoff-11, f4b7edf | met |
| Coverage | 90% of lines and branches | 98.9% and 98.5% by the design's own bench | make-signoff-11, f4b7edf | met |
| Size | 77,000 cells at 12 agents (planned) | 80,762 cells with 12 agents, 4.9% over the plan after the mends | synthesis of make-signoff-9, ed202a5 | reported |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 and 19 of 20 with every bench run; 25 of 30 by the twelve runs of design.json alone, which is what a release counts (survivors 0, 9 and 19: a barrier count on a timed-out translation issued after its barrier, a reset of the AXI4-Lite slave's W check that the next edge clears anyway, and scan_mode at the lite multiplexer) | make-signoff-11, f4b7edf | met with every run, not by design.json alone |

Figures that rest on the SRAM macros use their typical-only timing view and are estimates.

## RTL freeze

The RTL is frozen at commit 10d2419. Later RTL changes need a reason from a report, a review or a failing test. Four have been made since. In f8dead2 the lite root multiplexer takes scan_clk from the core root, for the shift-mode hold misses of the sign-off run on route-1. In 3bc3685 the capture unit writes the older of two waiting lane records first (review finding B1), and the bench run capture_order fails on the RTL before it. In 4d85896 the capture buffer stops at 256 records, where a record waiting in its slot had been written as a 257th over record 0; the bench run capture_full fails on the RTL before it. In b01e977 the register file loads its fields, page-table settings and counters only on a write, an event, a clear or reset, with the reset inside each load enable, so that synthesis puts them behind leaf gates. make-signoff-5e's idle breakdown had found 562 of its flops on free taps taking 0.57 mW of the idle figure. The new module was proven equivalent to the former one by induction in Yosys (runs/2026-12-24-idle-and-leaves.rst). Six more mend faults found at the ports (review findings B2 to B8), and each has a bench run that fails on the RTL before it: b94a10b orders barriers by the kind in the table rather than the kind bit of the return (barrier_kind, rate_kind), b630d91 withdraws the granted requests of a stopped agent and counts them in agents_parked (stop_withdraw), 4c1d1c3 lets a capture slot reload in the cycle it writes (capture_lane), a6faa9e reads CAP_DATA3 as 0 (cap_high_word), 8011ad1 paces the scrubber with a bounded lag and delays expiry by 2^10 cycles (scrub_load, expiry_bound), and 84fcb87 passes rst_lite_n to the core side only through a core_clk synchronizer (lite_cut). Two more followed from the checks of those mends: 430960d lets the scrubber take a lane's bank only once it has fallen 512 cycles behind, as the specification states, after the peak run read 1,999 checks per kcycle under the sign-off bench's seed, and 98f9abb registers the timeout scan's age test, so that the macro's unknown output after reset no longer reached xtrig_out in the four-state simulation. The paced scrubber runs in every cycle, so it runs on the free clock with no unit gate; a gate with its enable held at 1 passes no clock in the flow's static timing, which had left the scrubber unconstrained at placement.

## Scan

Every functional flop is a scan flop in one of 12 chains, stitched by location on the placed database by flow/scan.tcl, which also writes the chain description (views/tlbx_scan_chains.txt, generated, with its generator named in its first line). The flops left out of the chains are the three reset synchronizers (`u_clocks.u_core_sync` and `u_clocks.u_lite_core_sync`, two stages each, and `u_clocks.u_lite_sync`, three stages), the three one-stage reset copies beside the port groups, and the lite_clk divider (`u_clocks.lite_divider`), which is the root of the lite_clk tree. The synchronizer stages are flops with asynchronous set and reset, for which ASAP7 has no scan twin. One lockup latch stands where chain 8 passes from the lite_clk flops to the core_clk flops.

## What is closed and what is open

Closed: the specification and interface documents, the review table, both Murphi models, the full-size RTL of every unit, pipelined until placement meets the period at SS, the self-checking bench with its three figures met, the mutant and coverage checks in CI, the approved cell list and its audit, the SDCs of both modes, synthesis, the floorplan, the power grid, placement with 12 stitched scan chains, the clock trees, global routing with no overflow, detailed routing with no router violation, the scan shift simulation, the four-state reset simulation, the idle power script, `make signoff` from a clean checkout through GDS and the whole sign-off run (make-signoff-2), in which DRC, LVS, IR drop, equivalence, crossings and structure pass, review finding B1 and the capture buffer's stop at 256 records in the RTL, the directed stall case of finding S1, design.json's flow SDC entry, and the core clock insertion and skew (334.6 ps and 54.4 ps at SS in make-signoff-8).

Open:
- The final netlist against the RTL (`rtl` check) fails in make-signoff-11 and make-signoff-10 and failed the same way on make-signoff-9's final database (46 outputs, 3,005 registers, 2,211 macro inputs). The synthesized netlist holds the present RTL, and the `equiv` check against it and the gate-level bench pass. 584 of the register points run through the generators' state, which synthesis re-encodes into nine flops. With the encoding kept (rtl-trial-1, synthesis only) those clear, but 2,520 registers stay unpaired behind 253 RTL registers that the check finds no partner for (the request arbiter's lane queues, the AXI writer's data, the capture records and others). make-signoff-8, before the mends, passed the check. The cause is not yet found (runs/2026-12-25-make-signoff-10.rst).
- The lite_clk skew of make-signoff-11 is 79.5 ps at SS against the 80 ps limit, up from 69.8 ps in make-signoff-10 on the former floorplan. It passes with 0.5 ps to spare, and its leaves were not traced.
- The ECO stage leaves patches on the outline of the clock trunks' widened segments, because the router writes those nets back after it has read them with the patches (runs/2026-12-25-make-signoff-10.rst). They add no shape.
- The extraction rules hold one width per layer, so the trunk's triple width is not credited in the extracted clock figures (review finding C14). The core insertion, missed by five structures before the leaf groups were split at macros (578.0 ps, then about 410, 402.1, 384.7 and 352.0 ps), is met at 334.6 ps in make-signoff-8 on those figures.
- Global route of trial t1 returned a failing exit code after writing its database and reports; the cause was not found. The global routes of make-signoff-7 and make-signoff-8 ended normally.
- The worst setup path of make-signoff-4 (scrubber to a west bank's write data, 1.2 ns across the die) was closed by the ECO's repair and by the margins, not at its cause. In make-signoff-8 it is not the worst path (that is u_lane0.replay_page to a bank's ce_in, +26.0 ps).
- Review findings D1 to D3 are not fixed (doc/design_review.rst). With barriers returned on both lanes, the accounting waits of the TLBX Specification, section 8.6, can delay a translation with no bank conflict past the 9-cycle trigger budget (D1) and take the conflict-free rate below two checks per cycle (D2). The fix found, a per-lane accounting queue that lets every translation's verdict go ahead, changes the lane pipeline and was not made. A legal return at `R - I = 2^14 - 1` that waits in the intake queue can be reported as a request timeout (D3). The stale and peak runs have no barriers, and the workload run with its default barrier threshold measures about 1,655 checks per kcycle.
- The generators and the AXI writer drop a new capture record while their previous one still waits at the shared capture input, so a second stray B response one cycle after the first is counted but not captured. The timeout scan's records wait the same way. No bench run checks it.
- When `rst_lite_n` asserts, the AXI4-Lite front end's own flops still see the reset asynchronously, so a request toggle that changes at that edge can be metastable for one cycle before the register file samples it. It resolves to a whole request or none.
- The bench's reference model marks a request as timed out 32 cycles before 2^14 unless a run flags it as returned within the bound, so a run whose MMU returns requests near the bound must flag them.
- The bench takes about 85 seconds for all its runs under the sign-off command, over the aim of 40 seconds.
- make-signoff-9 on the mended RTL: at the clock stage the lite_clk tree read 423.1 ps estimated, over the 420 ps limit, and on global-route wires the core tree read 354.0 ps, over the 350 ps limit, after global route took the trunk's rule off the spine net (GRT-0273). On the routed database with sign-off parasitics both trees pass (core 338.4 ps and 68.4 ps, lite 400.3 ps and 79.5 ps in make-signoff-11), but the spine's lost rule and the lite read-data leaves are not traced (runs/2026-12-25-make-signoff-9.rst).
- `make signoff` of a commit that already holds its own views has not been run in one invocation from a clean checkout. make-signoff-11 reused make-signoff-9's synthesis, and the sign-off command and the project's own checks ran by hand after its views.

## Release 1.2

Release 1.2 is commit 4986c24, which records make-signoff-8. Later revisions, this one included, change the RTL and are not releases. The run built the files of commit abf7ceb, and its views are committed at 2a97d9b, against which the sign-off command's rebuilt check passed 5 of 5. The trunk rule's spacing fix (c86dc8a) was committed after the run, so the next run of the release commit will build views that differ from the committed ones, and those are committed with it. The design is not signed off, because the sign-off command failed one routing rule in make-signoff-8.

Release 1.2 supersedes release 1.1 (23360cb, make-signoff-7 built from c2bafee), which read 352.0 ps of core insertion.

## Using the repository

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model` only, Debian's `rumur`. The test command is

    signoff run signoff/tlbx.toml --only lock,design,bench,mutants,coverage

and `.ci/run` runs it, then the flow through placement with its checks. With the function checks running beside the flow, a run from a clean clone with an empty HOME took 14.7 minutes with no other run on the machine (ci-7, 13cf7fe), 15.4 minutes beside the release run (ci-8, de8999d), 16.5 minutes beside a global route (ci-10, 6f2cc9f), 24.3 minutes beside a sign-off routing check (ci-13, 4986c24), 25.2 minutes beside the placement and clock stages of make-signoff-9 (ci-15, ed202a5) 22.3 minutes beside its routing (ci-16, ec43580), 21.1 minutes beside make-signoff-10 and make-signoff-11 (ci-17, b5d30aa) and 19.8 minutes beside the sign-off of make-signoff-11 (ci-18, ab41960), against an aim of 20. Synthesis, placement with its setup repair, the power-grid analysis, the two placement gates and the mutants take most of it.

| Target | What it does |
|---|---|
| `make approved` | derives the approved cell list and filtered Liberty from the installed libraries |
| `make synth` | ORFS synthesis with the project's Yosys script, which keeps every RTL register as a flop under its own name |
| `make floorplan pdn place` | the project's own stages, each saving a database under build/pnr; placement swaps in scan flops and stitches the chains |
| `make cts groute route gds` | clock trees, global and detailed routing with fill, and the GDS streamed with the platform's KLayout technology |
| `make eco` | repair of slew, load and timing on extracted parasitics on the routed database, then incremental global route, detailed route of the changed nets and fill, in one session (flow/eco.tcl); part of the chain between detailed route and finish |
| `make views` | the hand-off views of the final database: GDS, abstract LEF with its read-back, Liberty at SS and FF (one session a corner) with their check against flat timing, netlist, SPEF, both SDCs, the chain description and the audit of the final netlist (`VIEWS_RUN` names the run in the model check) |
| `make views_copy` | copies the committed views (abstract, both timing models, audit, model check) from the build into views/ |
| `make lef_readback`, `make lef_readback_selftest` | reads the abstract back under a stand-in top and holds every pin to its planned edge and layer, and shows it rejecting a pin moved to the wrong edge |
| `make model_check` | setup, hold and output delay of sample ports of each interface in both timing models against flat timing of the routed block, in ps |
| `make signoff` | every stage to GDS, the views, the whole sign-off run with --record and the project's own checks |
| `make scan_chains`, `make scan_sim` | copy the chain description to views/, and flush a pattern through every chain of a netlist at 100 MHz |
| `make signoff-place` | fails on an unmatched constraint, an unconstrained endpoint, a misplaced macro or an unconnected supply |
| `make check_floorplan` | holds the placed design to the floorplan, pin, layer and scan rules |
| `make audit AUDIT=FILE` | audits a netlist or database against the approved list and reports the SLVT share |
| `make selftest` | shows each own check rejecting its bad input |
| `make clock_check` | insertion delay, skew by root gate branch and clock-gate share of the final database, at SS and FF |
| `make utilization_check` | holds the core to the 46% sizing rule within the outline limit, reports the final utilization and the SLVT share |
| `make audit_stages` | audits the synthesized netlist and the netlist of every saved stage database against the approved list |
| `make checks_selftest` | shows the clock and utilization checks rejecting their bad inputs |
| `make bench` | every bench run under Verilator outside sign-off |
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
