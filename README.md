# TLBX: TLB shootdown race exerciser

TLBX is a block of server-processor validation silicon that sits beside the MMU of one core cluster. Twelve agents send randomized translation requests and barriers to the MMU over two request lanes. Four mutation generators rewrite tracked page table entries in memory over an AXI4 write master and shoot them down on the MMU's invalidation port. Two check lanes hold every returned translation against the history of its page, kept in eight SRAM banks, and raise the debug cross-trigger within 9 cycles of an illegal return. The block is hardened flat as the level `tlbx` in ASAP7 with the yield-approved cell list, at an 800 MHz core clock, with 22 SRAM macros.

![Routed tlbx, run make-signoff-15](runs/img/2026-12-26-make-signoff-15-final.png)

The picture shows the final database of make-signoff-15: the eight history bank pairs in two rows with their read pins towards the spine, the wider gap between the middle pairs of the south row where the clock enters, the OAT pairs at the west end, the capture pair at the south-east corner and the logic in the spine.

**The design is signed off.** make-signoff-15 gave SIGNOFF PASS, with 29 checks passed and none pending, and the project's own checks pass on its final database (runs/2026-12-26-make-signoff-15.rst). This revision mends the capture of stray B responses one cycle apart (bench runs stray_burst and stray_train, which fail on the RTL before it), makes the registers that held constants or copies of other registers hold only their varying bits, and synthesizes with every RTL register kept as a flop, so that the final netlist matches the RTL by the `rtl` check. make-signoff-15 continued make-signoff-14, whose clean clone of c6f76ae had been built by make from synthesis to detailed route and whose stage inputs have not changed in content since. In that clone the ECO, finish and GDS ran at bc5e755, and the views, the sign-off command and the own checks at d7b8626. The ECO swaps seven cells to faster threshold flavours of the same footprint, which needs no new wire, and took setup from -8.2 ps to +9.4 ps and the nine pins over the slew limit to none. The later commits add documents, the ECO's guard runs and one bench run (update_turn, in the sign-off configuration's extra runs). The only stage input they change is flow/eco.tcl, in a cleanup whose ECO stage, run again under make in the same clone (eco-15), wrote a database and reports equal byte for byte to eco-14's. A whole `make signoff` of this commit in one invocation from a clean checkout has not been run.

## Targets and measured results

Each figure names the run that made it and the commit of that run. The runs table and a record of each run are kept under runs/. signoff-15 is the sign-off command's whole run in make-signoff-15.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, both modes, SS, 5% OCV | WNS >= 0 | +9.4 ps (func SS), +620 ps (shift SS) | make-signoff-15, signoff-15, d7b8626 | met |
| Hold, both modes, SS and FF | WNS >= 0 | +9.8 ps (func FF), +6.1 ps (shift FF) | make-signoff-15, signoff-15, d7b8626 | met |
| Clock skew | <= 80 ps | 71.9 ps core and 52.9 ps lite at SS, 45.0 ps core at FF, sign-off parasitics, divider left out; port skew 34.1 ps core and 24.6 ps lite at SS passes | make-signoff-15, d7b8626 | met |
| Insertion delay | <= 350 ps core, <= 420 ps lite | 349.2 ps core, 376.8 ps lite at SS from the pin; 230.6 ps core at FF | make-signoff-15, d7b8626 | met, core with 0.8 ps to spare |
| Clock slew | <= 60 ps at TT | 33.1 ps | signoff-15, d7b8626 | met |
| Idle standard-cell power | <= 15% of full load | 12.2% (3.711 of 30.349 mW, TT) on the final netlist with its SS parasitics, every pin annotated | make-signoff-15, d7b8626 | met |
| Static IR drop per rail | <= 3% | 1.86% VDD and 1.82% VSS, each supply fed over its 34 pin shapes on M9 | signoff-15, d7b8626 | met |
| Power on the workload | reported | 124.3 mW at TT | signoff-15, d7b8626 | reported |
| DRC, LVS | clean | drc and lvs pass, 0 of 106,130 nets open (no ASAP7 device deck for LVS: connectivity traced) | signoff-15, d7b8626 | met |
| Routing rules | no violation | 0 violations, 0 opens, 0 shorts | signoff-15, d7b8626 | met |
| Final netlist against the RTL | match | `rtl` check passes, 6 of 6 items, with scan_en and scan_mode at 0 | signoff-15, d7b8626 | met |
| Outline | die <= 80,500 um2 | 80,355 um2 (346.46 x 231.93 um) | signoff-15, d7b8626 | met |
| Flops behind clock gates | >= 90% | 95.3% (10,120 of 10,617, synchronizers included), no register behind two gates or behind a gate below its tap | make-signoff-15, d7b8626 | met |
| SLVT share of instances | <= 32% | 1.5% of logic cells (1,556 of 103,437) | make-signoff-15, d7b8626 | met |
| Instances outside the approved list | none, every saved stage | none in the synthesized netlist, any saved stage database or the final netlist | make-signoff-15, d7b8626 | met |
| Checks per kcycle, uniform workload | >= 1,500 | 1,649 | signoff-15, d7b8626 (test=workload) | met |
| Checks per kcycle, no bank conflict | >= 2,000 | 2,000 without barriers (test=peak), 2,000 with barriers among the returns (test=barrier_rate) | signoff-15, d7b8626; bench-26, 0a1da83 | met |
| Trigger latency | <= 9 cycles | 7 with no barriers (test=stale) and 7 with barriers among the returns (test=barrier_latency), no bank conflict | signoff-15, d7b8626; bench-26, 0a1da83 | met |
| Starting utilization | 46% | 46.85% at the floorplan, the die held at the outline limit; 50.93% in the final database | make-signoff-15, d7b8626 | met within the outline rule |
| Outline aspect | 3:2 | 346.46 x 231.93 um die (1.494), 343.01 x 228.69 um core (1.500) | make-signoff-15, d7b8626 | met |
| Scan | 12 chains within 5% | 10,606 scan flops in 12 chains of 883 to 884 flops, one lockup latch; shift simulation of the final netlist passes (1,140 cycles, 3,074 bits) | make-signoff-15, d7b8626 | met |
| Coverage | 90% of lines and branches | 99.1% and 98.8% with every bench run | signoff-15, d7b8626 | met |
| Size | 77,000 cells at 12 agents (planned) | 85,513 cells in synthesis with 12 agents, 11.1% over the plan after the mends and the barrier counts, with every RTL register kept (10,617 flops); 78,305 with buffers and ties aside | signoff-15, d7b8626 | reported |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 19 of 20 by the bench runs of the sign-off configuration, the later runs barrier_timeout and stop_lone among them, which catch the former survivors 0 and 3 (survivors 9 and 19: a reset of the AXI4-Lite slave's W check that the next edge clears anyway, and scan_mode at the lite multiplexer; control survivor 108, the update engine's turn). The later run update_turn catches 108, now that the TLBX Specification, section 9.2, states the turn: 28 of 30 and 20 of 20 (mutants-5) | signoff-15, d7b8626; mutants-5, 40044ef | met |

Figures that rest on the SRAM macros use their typical-only timing view and are estimates.

## RTL freeze

The RTL is frozen at commit 10d2419. Later RTL changes need a reason from a report, a review or a failing test. Four have been made since. In f8dead2 the lite root multiplexer takes scan_clk from the core root, for the shift-mode hold misses of the sign-off run on route-1. In 3bc3685 the capture unit writes the older of two waiting lane records first (review finding B1), and the bench run capture_order fails on the RTL before it. In 4d85896 the capture buffer stops at 256 records, where a record waiting in its slot had been written as a 257th over record 0; the bench run capture_full fails on the RTL before it. In b01e977 the register file loads its fields, page-table settings and counters only on a write, an event, a clear or reset, with the reset inside each load enable, so that synthesis puts them behind leaf gates. make-signoff-5e's idle breakdown had found 562 of its flops on free taps taking 0.57 mW of the idle figure. The new module was proven equivalent to the former one by induction in Yosys (runs/2026-12-24-idle-and-leaves.rst). Six more mend faults found at the ports (review findings B2 to B8), and each has a bench run that fails on the RTL before it: b94a10b orders barriers by the kind in the table rather than the kind bit of the return (barrier_kind, rate_kind), b630d91 withdraws the granted requests of a stopped agent and counts them in agents_parked (stop_withdraw), 4c1d1c3 lets a capture slot reload in the cycle it writes (capture_lane), a6faa9e reads CAP_DATA3 as 0 (cap_high_word), 8011ad1 paces the scrubber with a bounded lag and delays expiry by 2^10 cycles (scrub_load, expiry_bound), and 84fcb87 passes rst_lite_n to the core side only through a core_clk synchronizer (lite_cut). Two more followed from the checks of those mends: 430960d lets the scrubber take a lane's bank only once it has fallen 512 cycles behind, as the specification states, after the peak run read 1,999 checks per kcycle under the sign-off bench's seed, and 98f9abb registers the timeout scan's age test, so that the macro's unknown output after reset no longer reached xtrig_out in the four-state simulation. The paced scrubber runs in every cycle, so it runs on the free clock with no unit gate; a gate with its enable held at 1 passes no clock in the flow's static timing, which had left the scrubber unconstrained at placement. Review findings D1 to D3 were mended next, and each has a bench run that fails on the RTL before it: 4882d5c counts every return with its agent at its table read, keeps per agent the return stamp of the last older translation of each lane, and parks a barrier that must wait for the other lane, so that no translation waits for the barrier order (barrier_rate, barrier_latency), and it lets the timeout scan leave to its lane a tag whose return waits in an intake queue (timeout_queue). Last, 0ccb8e0 and 22d9b46 let the AXI writer and the generators load a capture record in the cycle in which the shared capture input takes their previous one, and open the capture unit's clock gate as soon as any source holds a record (stray_burst, stray_train), and 0ccb8e0 makes the registers that held constants or copies of other registers hold only their varying bits, so that the final netlist can match the RTL.

## Scan

Every functional flop is a scan flop in one of 12 chains, stitched by location on the placed database by flow/scan.tcl, which also writes the chain description (views/tlbx_scan_chains.txt, generated, with its generator named in its first line). The flops left out of the chains are the three reset synchronizers (`u_clocks.u_core_sync` and `u_clocks.u_lite_core_sync`, two stages each, and `u_clocks.u_lite_sync`, three stages), the three one-stage reset copies beside the port groups, and the lite_clk divider (`u_clocks.lite_divider`), which is the root of the lite_clk tree. The synchronizer stages are flops with asynchronous set and reset, for which ASAP7 has no scan twin. One lockup latch stands where chain 8 passes from the lite_clk flops to the core_clk flops.

## What is closed and what is open

Closed: the specification and interface documents, the review table, the three Murphi models, the full-size RTL of every unit, pipelined until placement meets the period at SS, the self-checking bench with its three figures met, the mutant and coverage checks in CI, the approved cell list and its audit, the SDCs of both modes, synthesis, the floorplan, the power grid, placement with 12 stitched scan chains, the clock trees, global routing with no overflow, detailed routing with no router violation, the scan shift simulation, the four-state reset simulation, the idle power script, `make signoff` from a clean checkout through GDS and the whole sign-off run (make-signoff-2), in which DRC, LVS, IR drop, equivalence, crossings and structure pass, review finding B1 and the capture buffer's stop at 256 records in the RTL, the directed stall case of finding S1, design.json's flow SDC entry, the core clock insertion and skew (334.6 ps and 54.4 ps at SS in make-signoff-8), and the layout of this revision to GDS with SIGNOFF PASS and the own checks passing (make-signoff-15), in which the final netlist matches the RTL and the parasitics, power and IR checks pass.

Open:
- The core_clk insertion of make-signoff-15 is 349.2 ps at SS against the 350 ps limit, with 0.8 ps to spare, and its latest leaves were not traced.
- The shootdown port's data registers were the worst setup endpoints of make-signoff-14 (-95.1 ps estimated at global route, -8.2 ps extracted), closed in make-signoff-15 by threshold swaps on the path, not at its cause. Their select runs from the port's arbiter to the data multiplexer beside the requesting generator and back to the port at the west edge in one cycle. The plan's register slices towards the west pins would cut it, and no slice has been added.
- The extraction rules hold one width per layer, so the trunk's triple width is not credited in the extracted clock figures (review finding C14). The core insertion, missed by five structures before the leaf groups were split at macros (578.0 ps, then about 410, 402.1, 384.7 and 352.0 ps), is met at 334.6 ps in make-signoff-8 on those figures.
- Global route of trial t1 returned a failing exit code after writing its database and reports; the cause was not found. The global routes of make-signoff-7 and make-signoff-8 ended normally.
- The worst setup path of make-signoff-4 (scrubber to a west bank's write data, 1.2 ns across the die) was closed by the ECO's repair and by the margins, not at its cause. In make-signoff-8 it is not the worst path (that is u_lane0.replay_page to a bank's ce_in, +26.0 ps).
- Review finding E2 is not fixed (doc/design_review.rst). When the other lane is stalled, a second barrier that finds its lane's park full waits at the head of the lookup buffer and holds the returns behind it, so a failing translation behind it can raise the trigger after more than 9 cycles. With no bank conflict in either lane no barrier waits. A park with one entry per agent of the lane would remove the hold.
- Review finding E7 is not done: no section bounds the time of a timeout scan, which waits for a cycle in which no lane reads its OAT bank. The barrier model of the TLBX Specification, section 16.4 (review finding E6), checks the park, the counts at the table read and the wait for the other lane with two agents, and leaves out the kind bit of a return, strays, timeouts and more than one agent a lane (section 16.6).
- When `rst_lite_n` asserts, the AXI4-Lite front end's own flops still see the reset asynchronously, so a request toggle that changes at that edge can be metastable for one cycle before the register file samples it. It resolves to a whole request or none.
- The bench's reference model marks a request as timed out 32 cycles before 2^14 unless a run flags it as returned within the bound, so a run whose MMU returns requests near the bound must flag them.
- The bench takes about 85 seconds for all its runs under the sign-off command, over the aim of 40 seconds.
- make-signoff-9 on the mended RTL: at the clock stage the lite_clk tree read 423.1 ps estimated, over the 420 ps limit, and on global-route wires the core tree read 354.0 ps, over the 350 ps limit, after global route took the trunk's rule off the spine net (GRT-0273). On the routed database with sign-off parasitics both trees pass (core 338.4 ps and 68.4 ps, lite 400.3 ps and 79.5 ps in make-signoff-11), but the spine's lost rule and the lite read-data leaves are not traced (runs/2026-12-25-make-signoff-9.rst).
- `make signoff` of a commit that already holds its own views has not been run in one invocation from a clean checkout. make-signoff-14 ran every stage from synthesis to detailed route in a clean clone of c6f76ae, and make-signoff-15 ran the ECO, finish and GDS, the views, the sign-off command and the own checks in that clone after the later commits were pulled in. Their change of flow/pnr.mk, an input of every stage, touched only the ECO's rule, so the stamps of the stages before it were rewritten rather than the stages run again, once a rerun of the floorplan had written a database equal byte for byte to the one before.

## Release 1.2

Release 1.2 is commit 4986c24, which records make-signoff-8. Later revisions, this one included, change the RTL and are not releases. The run built the files of commit abf7ceb, and its views are committed at 2a97d9b, against which the sign-off command's rebuilt check passed 5 of 5. The trunk rule's spacing fix (c86dc8a) was committed after the run, so the next run of the release commit will build views that differ from the committed ones, and those are committed with it. Release 1.2 is not signed off, because the sign-off command failed one routing rule in make-signoff-8.

Release 1.2 supersedes release 1.1 (23360cb, make-signoff-7 built from c2bafee), which read 352.0 ps of core insertion.

## Using the repository

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model` only, Debian's `rumur`. The test command is

    signoff run signoff/tlbx.toml --only lock,design,bench,mutants,coverage

and `.ci/run` runs it, then the flow through placement with its checks. With the function checks running beside the flow, a run from a clean clone with an empty HOME took 14.7 minutes with no other run on the machine (ci-7, 13cf7fe), 15.4 minutes beside the release run (ci-8, de8999d), 16.5 minutes beside a global route (ci-10, 6f2cc9f), 24.3 minutes beside a sign-off routing check (ci-13, 4986c24), 25.2 minutes beside the placement and clock stages of make-signoff-9 (ci-15, ed202a5) 22.3 minutes beside its routing (ci-16, ec43580), 21.1 minutes beside make-signoff-10 and make-signoff-11 (ci-17, b5d30aa) 19.8 minutes beside the sign-off of make-signoff-11 (ci-18, ab41960) and 21.1 minutes alone after make-signoff-15 (ci-26, 942af2b), against an aim of 20. Synthesis, placement with its setup repair, the power-grid analysis, the two placement gates and the mutants take most of it.

| Target | What it does |
|---|---|
| `make approved` | derives the approved cell list and filtered Liberty from the installed libraries |
| `make synth` | ORFS synthesis with the project's Yosys script, which keeps every RTL register as a flop and names it after its register in the flat RTL |
| `make floorplan pdn place` | the project's own stages, each saving a database under build/pnr; placement swaps in scan flops and stitches the chains |
| `make cts groute route gds` | clock trees, global and detailed routing with fill, and the GDS streamed with the platform's KLayout technology |
| `make eco` | extraction of the routed database in a session of its own (flow/eco_extract.tcl), then threshold swaps on those parasitics for setup and slew at SS, with hold held, and a check that no cell moved and no wire changed (flow/eco.tcl); part of the chain between detailed route and finish. The former ECO with buffering and incremental routing, flow/eco_reroute.tcl, is outside the build. It ran as the ECO stage of make-signoff-12 at 0055deb and took it to GDS, and on make-signoff-14's routed database its forms of 7a427f2 and f28cbc5 left router violations. Its last form, of 7e77148, has not been run |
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
| `make model` | the three Murphi models (outside CI) |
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
