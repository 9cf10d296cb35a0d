# TLBX: TLB shootdown race exerciser

TLBX is a block of server-processor validation silicon that sits beside the MMU of one core cluster. Twelve agents send randomized translation requests and barriers to the MMU over two request lanes. Four mutation generators rewrite tracked page table entries in memory over an AXI4 write master and shoot them down on the MMU's invalidation port. Two check lanes hold every returned translation against the history of its page, kept in eight SRAM banks, and raise the debug cross-trigger within 9 cycles of an illegal return. The block is hardened flat as the level `tlbx` in ASAP7 with the yield-approved cell list, at an 800 MHz core clock, with 22 SRAM macros.

![Routed tlbx, run make-signoff-12](runs/img/2026-12-26-make-signoff-12-final.png)

The picture shows the final database of make-signoff-12: the eight history bank pairs in two rows with their read pins towards the spine, the wider gap between the middle pairs of the south row where the clock enters, the OAT pairs at the west end, the capture pair at the south-east corner and the logic in the spine.

**The design is not signed off, and the RTL of this revision has no complete layout.** This revision mends the capture of stray B responses one cycle apart (bench runs stray_burst and stray_train, which fail on the RTL before it), makes the registers that held constants or copies of other registers hold only their varying bits, and synthesizes with every RTL register kept as a flop, so that the final netlist can match the RTL by the `rtl` check. On the synthesized database the check passes (rtl-probe-5). Its layout, make-signoff-14 (c6f76ae, with the flow of 9f86230 and f28cbc5 for its later stages), reached detailed route with no violation and no global-route overflow, at -8.2 ps of setup and +6.1 ps of hold on extracted wires. Every ECO tried on that database left 30 to 171 router violations after its routing attempts (runs/2026-12-26-make-signoff-14.rst), so there is no GDS, no view and no whole sign-off run of this revision. On its detailed-route database the sign-off command's rtl, equiv, parasitics, structure, crossings, placement and macros checks pass (signoff-probe-14): the netlist after layout matches the RTL, and every net is read with its parasitics. There, power, IR drop, clocks and routing pass too, and slack (one endpoint 8.2 ps short) and electrical (nine pins over the slew limit) fail, which is the ECO's work (signoff-probe-14b). The committed views, and the layout figures in the table below, are those of make-signoff-12 (0055deb), whose RTL lacks this revision's capture mend and register changes. Its sign-off run (signoff-12) passed 25 checks. Its final netlist does not match its RTL (3,056 registers differ), and its parasitics, power and IR checks fail on flops named like their port bits, which this revision's synthesis no longer does.

## Targets and measured results

Each figure names the run that made it and the commit of that run. The runs table and a record of each run are kept under runs/. make-signoff-12 ran the files of 0055deb, an earlier RTL, and its views were built and signed off after the documents and checks of the later commits were pulled in, which change no stage input. make-signoff-14 ran this revision's RTL and stopped in its ECO stage.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, both modes, SS, 5% OCV | WNS >= 0 | +45.3 ps (func SS), +488 ps (shift SS), with 286 output-port nets read with partial parasitics; this revision's layout: -8.2 ps on extracted wires after detailed route, with no ECO | make-signoff-12, 0055deb; make-signoff-14, c6f76ae | met on the earlier RTL, open on this one |
| Hold, both modes, SS and FF | WNS >= 0 | +11.5 ps (func FF), +7.8 ps (shift FF), same caveat; this revision's layout: +6.1 ps on extracted wires after detailed route | make-signoff-12, 0055deb; make-signoff-14, c6f76ae | met |
| Clock skew | <= 80 ps | 75.9 ps core and 67.0 ps lite at SS, 51.1 ps core at FF, sign-off parasitics, divider left out; port skew 45.7 ps core and 35.6 ps lite passes | make-signoff-12, 0055deb | met |
| Insertion delay | <= 350 ps core, <= 420 ps lite | 349.9 ps core, 388.7 ps lite at SS from the pin; 233.6 ps core at FF | make-signoff-12, 0055deb | met, core with 0.1 ps to spare |
| Clock slew | <= 60 ps at TT | 33.9 ps | make-signoff-12, 0055deb | met |
| Idle standard-cell power | <= 15% of full load | 11.8% (3.565 of 30.325 mW, TT) on the final netlist, not taken: 5,980 lines of the SS parasitics name pins missing from the netlist, and the idle power check now fails on that | make-signoff-12, 0055deb | open |
| Static IR drop per rail | <= 3% | 1.82% VDD and 1.81% VSS on make-signoff-14's detailed-route database, each supply fed over its 34 pin shapes on M9 | signoff-probe-14b, f28cbc5 | met on the routed database |
| Power on the workload | reported | 124.31 mW on make-signoff-14's detailed-route database | signoff-probe-14b, f28cbc5 | reported |
| DRC, LVS | clean | drc and lvs pass, 0 of 105,853 nets open (no ASAP7 device deck for LVS: connectivity traced) | make-signoff-12, 0055deb | met |
| Routing rules | no violation | 0 violations, 0 opens, 0 shorts; this revision's layout: 0 router violations after detailed route, and 30 to 171 after each ECO tried | make-signoff-12, 0055deb; make-signoff-14, c6f76ae | met on the earlier RTL, open on this one |
| Final netlist against the RTL | match | 46 outputs, 3,056 registers and 2,211 macro inputs differ (`rtl` check) on the earlier RTL; this revision passes on its synthesized database (rtl-probe-5) and on the detailed-route database of make-signoff-14 (signoff-probe-14, 6 of 6 items) | make-signoff-12, 0055deb; signoff-probe-14, f28cbc5 | met on the routed database, open: no final netlist of this revision |
| Outline | die <= 80,500 um2 | 80,355 um2 (346.46 x 231.93 um) | make-signoff-12, 0055deb | met |
| Flops behind clock gates | >= 90% | 95.3% (10,018 of 10,510), no register behind two gates or behind a gate below its tap | make-signoff-12, 0055deb | met |
| SLVT share of instances | <= 32% | 1.6% of logic cells | make-signoff-12, 0055deb | met |
| Instances outside the approved list | none, every saved stage | none in the synthesized netlist or any saved stage database | make-signoff-12, 0055deb | met |
| Checks per kcycle, uniform workload | >= 1,500 | 1,649 | signoff-12, 2426630 (test=workload) | met |
| Checks per kcycle, no bank conflict | >= 2,000 | 2,000 without barriers (test=peak), 2,000 with barriers among the returns (test=barrier_rate) | signoff-12, 2426630; bench-26, 0a1da83 | met |
| Trigger latency | <= 9 cycles | 7 with no barriers (test=stale) and 7 with barriers among the returns (test=barrier_latency), no bank conflict | signoff-12, 2426630; bench-26, 0a1da83 | met |
| Starting utilization | 46% | 46.85% at the floorplan, the die held at the outline limit; 50.04% placed | make-signoff-14, c6f76ae | met within the outline rule |
| Outline aspect | 3:2 | 346.46 x 231.93 um die (1.494), 343.01 x 228.69 um core (1.500) | make-signoff-12, 0055deb | met |
| Scan | 12 chains within 5% | 10,499 scan flops in 12 chains of 874 to 875, one lockup latch; shift simulation of the final netlist passes (1,131 cycles, 3,073 bits) | make-signoff-12, 0055deb | met |
| Coverage | 90% of lines and branches | 99.1% and 98.7% with every bench run, 98.7% and 98.4% by the design's own bench | signoff-12, 2426630 | met |
| Size | 77,000 cells at 12 agents (planned) | 85,535 cells with 12 agents, 11.1% over the plan after the mends and the barrier counts, with every RTL register kept (10,617 flops) | synthesis of make-signoff-14, c6f76ae | reported |
| Mutants | 26 of 30, 14 of 20 | 26 of 30 and 19 of 20 with every bench run, 25 of 30 by the twelve runs of design.json alone, which is what a release counts (survivors 0, 3, 9 and 19: a barrier count on a timed-out translation issued after its barrier, the member test of the arbiter's withdrawal on lane 1, a reset of the AXI4-Lite slave's W check that the next edge clears anyway, and scan_mode at the lite multiplexer; control survivor 108, the update engine's turn, which no document specifies). The later runs barrier_timeout and stop_lone fail on hand-made copies of survivors 0 and 3 (bench-28) and have not yet been through the sign-off draw | func-14, c6f76ae; bench-28, 2b100a4 | met with every run, not by design.json alone |

Figures that rest on the SRAM macros use their typical-only timing view and are estimates.

## RTL freeze

The RTL is frozen at commit 10d2419. Later RTL changes need a reason from a report, a review or a failing test. Four have been made since. In f8dead2 the lite root multiplexer takes scan_clk from the core root, for the shift-mode hold misses of the sign-off run on route-1. In 3bc3685 the capture unit writes the older of two waiting lane records first (review finding B1), and the bench run capture_order fails on the RTL before it. In 4d85896 the capture buffer stops at 256 records, where a record waiting in its slot had been written as a 257th over record 0; the bench run capture_full fails on the RTL before it. In b01e977 the register file loads its fields, page-table settings and counters only on a write, an event, a clear or reset, with the reset inside each load enable, so that synthesis puts them behind leaf gates. make-signoff-5e's idle breakdown had found 562 of its flops on free taps taking 0.57 mW of the idle figure. The new module was proven equivalent to the former one by induction in Yosys (runs/2026-12-24-idle-and-leaves.rst). Six more mend faults found at the ports (review findings B2 to B8), and each has a bench run that fails on the RTL before it: b94a10b orders barriers by the kind in the table rather than the kind bit of the return (barrier_kind, rate_kind), b630d91 withdraws the granted requests of a stopped agent and counts them in agents_parked (stop_withdraw), 4c1d1c3 lets a capture slot reload in the cycle it writes (capture_lane), a6faa9e reads CAP_DATA3 as 0 (cap_high_word), 8011ad1 paces the scrubber with a bounded lag and delays expiry by 2^10 cycles (scrub_load, expiry_bound), and 84fcb87 passes rst_lite_n to the core side only through a core_clk synchronizer (lite_cut). Two more followed from the checks of those mends: 430960d lets the scrubber take a lane's bank only once it has fallen 512 cycles behind, as the specification states, after the peak run read 1,999 checks per kcycle under the sign-off bench's seed, and 98f9abb registers the timeout scan's age test, so that the macro's unknown output after reset no longer reached xtrig_out in the four-state simulation. The paced scrubber runs in every cycle, so it runs on the free clock with no unit gate; a gate with its enable held at 1 passes no clock in the flow's static timing, which had left the scrubber unconstrained at placement. Review findings D1 to D3 were mended next, and each has a bench run that fails on the RTL before it: 4882d5c counts every return with its agent at its table read, keeps per agent the return stamp of the last older translation of each lane, and parks a barrier that must wait for the other lane, so that no translation waits for the barrier order (barrier_rate, barrier_latency), and it lets the timeout scan leave to its lane a tag whose return waits in an intake queue (timeout_queue).

## Scan

Every functional flop is a scan flop in one of 12 chains, stitched by location on the placed database by flow/scan.tcl, which also writes the chain description (views/tlbx_scan_chains.txt, generated, with its generator named in its first line). The flops left out of the chains are the three reset synchronizers (`u_clocks.u_core_sync` and `u_clocks.u_lite_core_sync`, two stages each, and `u_clocks.u_lite_sync`, three stages), the three one-stage reset copies beside the port groups, and the lite_clk divider (`u_clocks.lite_divider`), which is the root of the lite_clk tree. The synchronizer stages are flops with asynchronous set and reset, for which ASAP7 has no scan twin. One lockup latch stands where chain 8 passes from the lite_clk flops to the core_clk flops.

## What is closed and what is open

Closed: the specification and interface documents, the review table, the three Murphi models, the full-size RTL of every unit, pipelined until placement meets the period at SS, the self-checking bench with its three figures met, the mutant and coverage checks in CI, the approved cell list and its audit, the SDCs of both modes, synthesis, the floorplan, the power grid, placement with 12 stitched scan chains, the clock trees, global routing with no overflow, detailed routing with no router violation, the scan shift simulation, the four-state reset simulation, the idle power script, `make signoff` from a clean checkout through GDS and the whole sign-off run (make-signoff-2), in which DRC, LVS, IR drop, equivalence, crossings and structure pass, review finding B1 and the capture buffer's stop at 256 records in the RTL, the directed stall case of finding S1, design.json's flow SDC entry, and the core clock insertion and skew (334.6 ps and 54.4 ps at SS in make-signoff-8).

Open:
- This revision's RTL has no complete layout. make-signoff-14 (c6f76ae) placed, built its clock trees, routed globally with no overflow once the router took 40 rounds of rip-up, and routed in detail with no violation, at -8.2 ps of setup and +6.1 ps of hold on extracted wires. Every ECO tried on that database left router violations after its attempts: 171 with repair_design at a 5% margin, 36 with no margin, 37 with timing repair alone and 30 with threshold swaps alone (runs/2026-12-26-make-signoff-14.rst). The violations lie around the nets that the ECO routes again, beside the west OAT pair and in the spine, and the DRT-1231 retry on `u_oat.busy[439]/SE` comes in every attempt. Their cause was not found. The next step is an ECO whose threshold swaps route nothing again, since a swap keeps the pins, or a layout whose global-route repair leaves setup met.
- The final netlist against the RTL (`rtl` check) fails in make-signoff-12, the last complete layout, as in every layout since commit b630d91 (46 outputs, 3,056 registers, 2,211 macro inputs). Synthesis folded registers whose input is constant, or equal to another register, because their initial value is undefined, and registers with a reset read such bits. This revision's registers hold only their varying bits, its synthesis keeps every RTL register (10,617 flops against 10,600 in make-signoff-12), and the check passes on its synthesized database (rtl-probe-5) and on make-signoff-14's detailed-route database (signoff-probe-14).
- The parasitics, power and IR checks fail in make-signoff-12. Its synthesis named each output register's flop exactly like its port bit (286 flops), and the extracted SPEF's name map then let the reader take the internal nodes of those port nets for pins of the flops (STA-1652). This revision's synthesis keeps the unit name for such flops, and the idle power check now fails on any parasitic line that names a cell, net or pin missing from the netlist. The parasitics check passes on make-signoff-14's detailed-route database (signoff-probe-14). No SPEF of this revision has been extracted from a final database.
- The core_clk insertion of make-signoff-12 is 349.9 ps at SS against the 350 ps limit, with 0.1 ps to spare, and its latest leaves were not traced.
- The shootdown port's data registers are the worst setup endpoints of make-signoff-14 (-95.1 ps estimated at global route, -8.2 ps extracted). Their select runs from the port's arbiter to the data multiplexer beside the requesting generator and back to the port at the west edge in one cycle. The plan's register slices towards the west pins would cut it, and no slice has been added.
- The ECO stage leaves patches on the outline of the clock trunks' widened segments, because the router writes those nets back after it has read them with the patches (runs/2026-12-25-make-signoff-10.rst). They add no shape.
- The extraction rules hold one width per layer, so the trunk's triple width is not credited in the extracted clock figures (review finding C14). The core insertion, missed by five structures before the leaf groups were split at macros (578.0 ps, then about 410, 402.1, 384.7 and 352.0 ps), is met at 334.6 ps in make-signoff-8 on those figures.
- Global route of trial t1 returned a failing exit code after writing its database and reports; the cause was not found. The global routes of make-signoff-7 and make-signoff-8 ended normally.
- The worst setup path of make-signoff-4 (scrubber to a west bank's write data, 1.2 ns across the die) was closed by the ECO's repair and by the margins, not at its cause. In make-signoff-8 it is not the worst path (that is u_lane0.replay_page to a bank's ce_in, +26.0 ps).
- Review finding E2 is not fixed (doc/design_review.rst). When the other lane is stalled, a second barrier that finds its lane's park full waits at the head of the lookup buffer and holds the returns behind it, so a failing translation behind it can raise the trigger after more than 9 cycles. With no bank conflict in either lane no barrier waits. A park with one entry per agent of the lane would remove the hold.
- Review finding E7 is not done: no section bounds the time of a timeout scan, which waits for a cycle in which no lane reads its OAT bank. The barrier model of the TLBX Specification, section 16.4 (review finding E6), checks the park, the counts at the table read and the wait for the other lane with two agents, and leaves out the kind bit of a return, strays, timeouts and more than one agent a lane (section 16.6).
- When `rst_lite_n` asserts, the AXI4-Lite front end's own flops still see the reset asynchronously, so a request toggle that changes at that edge can be metastable for one cycle before the register file samples it. It resolves to a whole request or none.
- The bench's reference model marks a request as timed out 32 cycles before 2^14 unless a run flags it as returned within the bound, so a run whose MMU returns requests near the bound must flag them.
- The bench takes about 85 seconds for all its runs under the sign-off command, over the aim of 40 seconds.
- make-signoff-9 on the mended RTL: at the clock stage the lite_clk tree read 423.1 ps estimated, over the 420 ps limit, and on global-route wires the core tree read 354.0 ps, over the 350 ps limit, after global route took the trunk's rule off the spine net (GRT-0273). On the routed database with sign-off parasitics both trees pass (core 338.4 ps and 68.4 ps, lite 400.3 ps and 79.5 ps in make-signoff-11), but the spine's lost rule and the lite read-data leaves are not traced (runs/2026-12-25-make-signoff-9.rst).
- `make signoff` of a commit that already holds its own views has not been run in one invocation from a clean checkout. make-signoff-12 ran every stage from synthesis in a clean clone of 0055deb, and the views, the sign-off command and the project's own checks ran after the later commits were pulled in.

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
| `make synth` | ORFS synthesis with the project's Yosys script, which keeps every RTL register as a flop and names it after its register in the flat RTL |
| `make floorplan pdn place` | the project's own stages, each saving a database under build/pnr; placement swaps in scan flops and stitches the chains |
| `make cts groute route gds` | clock trees, global and detailed routing with fill, and the GDS streamed with the platform's KLayout technology |
| `make eco` | extraction of the routed database in a session of its own (flow/eco_extract.tcl), then threshold swaps on those parasitics for setup and slew at SS, with hold held, and a check that no cell moved and no wire changed (flow/eco.tcl); part of the chain between detailed route and finish. The former ECO with buffering and incremental routing, flow/eco_reroute.tcl, is outside the build |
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
