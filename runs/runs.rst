.. ============================================================================
.. runs.rst  Table of flow and verification runs
.. ============================================================================

Runs of the tlbx Block
======================

Every run that decided something is listed below, with the commit whose
files it ran and its own record. Timing figures are at the SS corner with
ideal clocks and 5% OCV, and every figure that rests on the SRAM macros uses
their typical-only view, so it is an estimate. A dash means that the stage
did not produce the figure.

.. list-table:: Flow runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-1
     - 1386c89
     - synthesis, NUM_AGENTS 16
     - not timed
     - not timed
     - not timed
     - \-
     - \-
     - not recorded (78,929 cells)
     - `2026-12-22-synth`_
   * - synth-2
     - 01bda46
     - synthesis, NUM_AGENTS 12
     - -184.1
     - -0.53
     - +10.1
     - \-
     - \-
     - 8,790 (75,612 cells)
     - `2026-12-22-synth`_
   * - place-1a
     - f3843eb
     - detailed placement, no port buffers
     - -821.8
     - -483.2
     - not timed
     - \-
     - \-
     - 10,764
     - `2026-12-22-place`_
   * - place-1b
     - f3843eb
     - detailed placement with port buffers
     - -591.6
     - -337.8
     - not timed
     - \-
     - \-
     - 10,807
     - `2026-12-22-place`_
   * - place-2
     - 3d6d5d3
     - detailed placement, netlist of the current RTL (75,914 cells)
     - -587.9
     - -362.3
     - not timed
     - \-
     - \-
     - 10,870
     - `2026-12-22-place`_
   * - place-3
     - bf9450e
     - detailed placement with 12 stitched chains and setup repair, pipelined RTL (77,081 cells)
     - +1.0
     - 0.0
     - not timed
     - \-
     - \-
     - 11,062
     - `2026-12-23-place`_
   * - cts-1
     - bf9450e
     - clock trees, setup and hold repair (propagated clocks, placement parasitics)
     - -0.0
     - -0.0
     - -20.8 (FF)
     - \-
     - \-
     - 11,317
     - `2026-12-23-cts`_
   * - grt-1
     - bf9450e
     - global route and repair on its parasitics
     - +11.0
     - 0.0
     - +8.9
     - 0
     - \-
     - 11,383
     - `2026-12-23-route`_
   * - route-1
     - bf9450e
     - detailed route, 0 router violations, then fill and the final database (finish stage by hand), GDS
     - not timed
     - not timed
     - not timed
     - \-
     - 0 (router)
     - 11,383
     - `2026-12-23-route`_

   * - place-4
     - f8dead2
     - detailed placement in make-signoff-1: flow constraints with scan controls free, tie fan-out repair, lite root fix (97,044 cells)
     - +5.2
     - 0.0
     - not timed
     - \-
     - \-
     - 49.01% utilization
     - `2026-12-23-release`_
   * - cts-2
     - f8dead2
     - clock trees and repair in make-signoff-1, 1,423 hold buffers
     - +1.1
     - 0.0
     - -6.6
     - \-
     - \-
     - not recorded
     - `2026-12-23-release`_
   * - grt-2
     - f8dead2
     - global route and repair with 20 ps margins, shift clocking included
     - +13.9
     - 0.0
     - +17.1
     - 0
     - \-
     - not recorded
     - `2026-12-23-release`_
   * - route-2
     - f8dead2
     - detailed route, 0 router violations; not filled, not signed off
     - not timed
     - not timed
     - not timed
     - \-
     - 0 (router)
     - not recorded
     - `2026-12-23-release`_
   * - eco-1
     - 413f50f
     - ECO on route-2 with extracted parasitics: -8.7 ps setup and -2.0 ps hold before repair; crashed in detailed route
     - -8.7 (before)
     - \-
     - -2.0 (before)
     - \-
     - \-
     - \-
     - `2026-12-23-release`_
   * - route-3
     - c4ed087
     - detailed route, fill and GDS in make-signoff-2; sign-off timing with extracted parasitics
     - -8.7
     - -0.009
     - -2.0 func, -32.6 shift
     - 0
     - 0 (router), DRC pass
     - 11,679
     - `2026-12-23-make-signoff-2`_
   * - eco-2
     - e530fbf
     - ECO on a copy of route-3, route in its own session: repair ran (18 Vt swaps, 12 hold buffers, 224 nets); the router began to route every net again and was stopped
     - -8.7 (before)
     - \-
     - -30.3 (before, scan inputs timed)
     - \-
     - \-
     - \-
     - `2026-12-23-make-signoff-2`_
   * - grt-3
     - 77a0563
     - cts and global route again from the place stage of make-signoff-2 with the scan inputs timed on scan_clk: 0 overflow, 1,585 hold buffers (1,562 in grt-2)
     - +13.9
     - 0.0
     - +10.4
     - 0
     - \-
     - not recorded
     - `2026-12-23-make-signoff-2`_
   * - eco-t1
     - \-
     - test on the ORFS gcd design, not tlbx: incremental detailed route after 3 resized cells with guides kept on every net, on the rerouted nets only, and on the nets within 2 or 4 gcells; only the last two were both clean and limited in track assignment
     - \-
     - \-
     - \-
     - \-
     - 0 (rerouted nets only: 105 at pass 58, stopped)
     - \-
     - `2026-12-24-eco`_
   * - eco-t2
     - \-
     - test on gcd: the same route after extract_parasitics in the session; the reordered wires gave 5,648 violations and DRT-0206; with the wires copied aside and restored, clean
     - \-
     - \-
     - \-
     - \-
     - 5,648, then 0 with the wires restored
     - \-
     - `2026-12-24-eco`_
   * - eco-t3
     - 10b18b9
     - ECO stage on gcd in one session (clock layers and unpadded legalization set for gcd): gcd setup -25.8 to +13.2 ps, hold -27.7 to +18.9 ps, 15 hold buffers and 1 threshold swap, 30 nets rerouted, 24.6 s, 1.04 GB; not run on tlbx
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - `2026-12-24-eco`_
   * - eco-t4
     - 10b18b9
     - ECO stage on gcd with an obstruction over an untouched cell: 24 violations after 57 passes, the stage stopped without writing its database, as it must
     - \-
     - \-
     - \-
     - \-
     - 24
     - \-
     - `2026-12-24-eco`_
   * - cts-8
     - 971e627
     - clock stage of make-signoff-6, 1,642 hold buffers
     - +13.5
     - 0
     - +11.1
     - \-
     - \-
     - \-
     - `2026-12-24-make-signoff-6`_
   * - grt-8
     - 971e627
     - global route of make-signoff-6 with 50 and 30 ps margins, 6,904 hold buffers
     - +27.0
     - 0
     - +25.5
     - 0
     - \-
     - \-
     - `2026-12-24-make-signoff-6`_
   * - route-8
     - 971e627
     - detailed route of make-signoff-6, 15 min 6 s, 18.0 GB
     - \-
     - \-
     - \-
     - \-
     - 0 router violations
     - \-
     - `2026-12-24-make-signoff-6`_
   * - eco-4
     - 971e627
     - ECO stage of make-signoff-6 on extracted wires: 18 cells added, 1 resized, 35 nets routed again
     - +21.3
     - 0
     - +14.1
     - \-
     - 0 router violations; sign-off DRC 0
     - 11,805.9
     - `2026-12-24-make-signoff-6`_
   * - cts-9
     - d7b25c4
     - clock stage of trial t1 on make-signoff-6's placement, M6 and M7 trunk, tap-cell copies, 1,334 hold buffers
     - +21.1
     - 0
     - +14.5
     - \-
     - \-
     - \-
     - `2026-12-24-trunk-and-copies`_
   * - grt-9
     - d7b25c4
     - global route of t1, trunk rule given up on 6 nets, 4,952 hold buffers; exit code failing after the database was written
     - +13.3
     - 0
     - +24.3
     - 0
     - \-
     - \-
     - `2026-12-24-trunk-and-copies`_
   * - route-9
     - d7b25c4
     - detailed route of t1, 30 min at 6 threads
     - \-
     - \-
     - \-
     - \-
     - 0 router violations
     - \-
     - `2026-12-24-trunk-and-copies`_
   * - eco-5
     - d7b25c4
     - ECO stage of t1 on extracted wires: 41 cells added, 81 nets routed again
     - +13.7
     - 0
     - +6.8
     - \-
     - 0 router violations
     - \-
     - `2026-12-24-trunk-and-copies`_
   * - cts-10
     - c2bafee
     - clock stage of make-signoff-7, 1,257 hold buffers; core 316.4 ps and 52.1 ps estimated
     - +20.1
     - 0
     - +14.7
     - \-
     - \-
     - \-
     - `2026-12-24-make-signoff-7`_
   * - grt-10
     - c2bafee
     - global route of make-signoff-7, no net lost the trunk's rule, 6,860 hold buffers; core 340.1 ps and 65.5 ps
     - +18.5
     - 0
     - +24.3
     - 0
     - \-
     - \-
     - `2026-12-24-make-signoff-7`_
   * - route-10
     - c2bafee
     - detailed route of make-signoff-7, 20 min 34 s at 8 threads, 17.3 GB
     - \-
     - \-
     - \-
     - \-
     - 0 router violations
     - \-
     - `2026-12-24-make-signoff-7`_
   * - eco-6
     - c2bafee
     - ECO stage of make-signoff-7 on extracted wires: 40 cells added, 1 resized, 84 nets routed again
     - +10.6
     - 0
     - +10.6
     - \-
     - 0 router violations; sign-off DRC 0
     - 11,769.6
     - `2026-12-24-make-signoff-7`_
   * - cts-11
     - abf7ceb
     - clock stage of make-signoff-8, leaf groups split at macros, 1,179 hold buffers; core 315.2 ps and 50.9 ps estimated
     - +20.0
     - 0
     - +7.2
     - \-
     - \-
     - \-
     - `2026-12-25-make-signoff-8`_
   * - grt-11
     - abf7ceb
     - global route of make-signoff-8, no net lost the trunk's rule, 6,834 hold buffers; core 339.6 ps and 64.6 ps
     - +33.9
     - 0
     - +27.0
     - 0
     - \-
     - \-
     - `2026-12-25-make-signoff-8`_
   * - route-11
     - abf7ceb
     - detailed route of make-signoff-8, 33 min 37 s at 8 threads, 17.7 GB
     - \-
     - \-
     - \-
     - \-
     - 0 router violations
     - \-
     - `2026-12-25-make-signoff-8`_
   * - eco-7
     - abf7ceb
     - ECO stage of make-signoff-8 on extracted wires: 48 cells added, 1 resized, 100 nets routed again; one of them, net15174, lies 0.064 um from the trunk on M6 (sign-off routing check)
     - +26.0
     - 0
     - +9.4
     - \-
     - 0 router violations, 1 spacing marker pair at sign-off
     - 11,761
     - `2026-12-25-make-signoff-8`_
   * - cts-12a
     - e55c017
     - clock stage of the first layout of the mended RTL: stopped with EST-0104 in the balance rounds, an insert_buffer after a master swap; with 9772e1f the same stage ran to the end (legs set for a spread of 49.5 ps)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `2026-12-25-make-signoff-9`_
   * - make-signoff-9a
     - 7141af3
     - clock stage: setup +20.9 ps, hold +15.0 ps, 1,096 hold buffers; stopped in global route once ci-14 showed the scrubber untimed behind a gate held open
     - +20.9
     - 0
     - +15.0
     - \-
     - \-
     - \-
     - `2026-12-25-make-signoff-9`_
   * - place-12
     - ed202a5
     - placement of make-signoff-9: 100,522 instances, 49.06% utilization, 9,816 scan flops in 12 chains of 818
     - -2.2
     - -0.002
     - \-
     - \-
     - \-
     - \-
     - `2026-12-25-make-signoff-9`_
   * - cts-12
     - ed202a5
     - clock stage of make-signoff-9: 1,060 hold buffers; core 317.1 ps and 56.6 ps, lite 423.1 ps (over 420) and 68.6 ps estimated
     - +20.8
     - 0
     - +15.0
     - \-
     - \-
     - \-
     - `2026-12-25-make-signoff-9`_
   * - grt-12
     - ed202a5
     - global route of make-signoff-9: the trunk net clock_spine_buffer_clk lost its rule (GRT-0273); 217 hold buffers; clock check on global-route wires core 354.0 ps (over 350) and 77.4 ps, lite 409.5 ps and 73.8 ps
     - +26.1
     - 0
     - +24.5
     - 0
     - \-
     - \-
     - `2026-12-25-make-signoff-9`_
   * - route-12
     - ed202a5
     - detailed route of make-signoff-9, 26 min 5 s, 17.8 GB peak
     - \-
     - \-
     - \-
     - \-
     - 0 router violations
     - \-
     - `2026-12-25-make-signoff-9`_
   * - eco-8
     - ed202a5
     - ECO stage of make-signoff-9 on extracted wires: before +8.7 ps and 0.0 ps; 23 cells added, 4 resized, 49 nets routed again; clock check with its extraction core 341.2 ps and 61.3 ps, lite 382.9 ps and 69.8 ps
     - +14.5
     - 0
     - +10.6
     - \-
     - 0 router violations
     - \-
     - `2026-12-25-make-signoff-9`_
   * - eco-9a
     - 7319d6d
     - ECO stage with rerouted nets held to M5 by -top_routing_layer: stopped, DRT-0510 (the option is refused)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `2026-12-25-make-signoff-10`_
   * - eco-9b
     - 7319d6d, eco.tcl of 1b5f7e4
     - ECO stage with the rerouted nets' M6 and M7 guides moved to M4 and M5: stopped, DRT-0255 on clock_tap_buffer_pair3_south_clk after 6 shorts with SRAM obstructions on M4
     - \-
     - \-
     - \-
     - \-
     - 6 router violations
     - \-
     - `2026-12-25-make-signoff-10`_
   * - eco-9
     - 7319d6d, eco.tcl of b5d30aa
     - ECO stage of make-signoff-10 on make-signoff-9's routed database: 23 cells added, 4 resized, 49 nets routed again, 8 wires put back after incremental global route, trunk patches
     - +14.5
     - 0
     - +10.6
     - \-
     - 0 router violations
     - 12,319 (sign-off)
     - `2026-12-25-make-signoff-10`_
   * - place-13
     - f4b7edf
     - placement of make-signoff-11 with the narrowed margins: die 346.46 x 231.93 um, 46.04% at the floorplan, 49.05% placed, 12 chains of 818
     - +6.4
     - \-
     - \-
     - \-
     - \-
     - \-
     - `2026-12-25-make-signoff-10`_
   * - cts-13
     - f4b7edf
     - clock stage of make-signoff-11
     - +21.3
     - 0
     - +15.0
     - \-
     - \-
     - \-
     - `2026-12-25-make-signoff-10`_
   * - grt-13
     - f4b7edf
     - global route of make-signoff-11
     - +14.8
     - 0
     - +28.4
     - 0
     - \-
     - \-
     - `2026-12-25-make-signoff-10`_
   * - route-13
     - f4b7edf
     - detailed route of make-signoff-11, 25 min 45 s, 17.9 GB peak
     - \-
     - \-
     - \-
     - \-
     - 0 router violations
     - \-
     - `2026-12-25-make-signoff-11`_
   * - eco-10
     - f4b7edf, eco.tcl of b5d30aa
     - ECO stage of make-signoff-11: before -10.6 ps and +2.2 ps; 27 cells added, 28 resized, 51 nets routed again, 49 wires put back, 184 trunk patches
     - +22.8
     - 0
     - +10.2
     - \-
     - 0 router violations
     - 12,330 (sign-off)
     - `2026-12-25-make-signoff-11`_
   * - place-14
     - 7830117
     - placement of make-signoff-12a: die held at the outline limit, 46.74% at the floorplan, 49.94% placed
     - +2.5
     - 0.0
     - \-
     - \-
     - \-
     - \-
     - `2026-12-26-make-signoff-12`_
   * - cts-14
     - 7830117
     - clock stage of make-signoff-12a, which was stopped in global route when the naming fix came
     - +20.9
     - 0
     - +14.6
     - \-
     - \-
     - \-
     - `2026-12-26-make-signoff-12`_
   * - place-15
     - 0055deb
     - placement of make-signoff-12: 46.74% at the floorplan, 49.92% placed, 12 chains of 874 to 875
     - -7.9
     - -0.013
     - \-
     - \-
     - \-
     - \-
     - `2026-12-26-make-signoff-12`_
   * - cts-15
     - 0055deb
     - clock stage of make-signoff-12
     - +20.2
     - 0
     - +15.0
     - \-
     - \-
     - \-
     - `2026-12-26-make-signoff-12`_
   * - grt-15
     - 0055deb
     - global route of make-signoff-12, 7,454 hold buffers, trunk rule kept on every net
     - +9.1
     - 0
     - +26.5
     - 0
     - \-
     - \-
     - `2026-12-26-make-signoff-12`_
   * - route-15
     - 0055deb
     - detailed route of make-signoff-12, 29 min 23 s, 18.6 GB peak
     - \-
     - \-
     - \-
     - \-
     - 0 router violations
     - \-
     - `2026-12-26-make-signoff-12`_
   * - eco-11
     - 0055deb
     - ECO stage of make-signoff-12: before +45.3 ps and +1.6 ps; 20 cells added, 39 nets routed again, no wire put back, 171 trunk patches on 54 nets
     - +45.3
     - 0
     - +7.8
     - \-
     - 0 router violations
     - \-
     - `2026-12-26-make-signoff-12`_
   * - place-16
     - d7c3006
     - placement of make-signoff-13, every RTL register kept: 47.16% at the floorplan
     - -15.6
     - -0.214
     - \-
     - \-
     - \-
     - \-
     - `2026-12-26-make-signoff-12`_
   * - cts-16
     - d7c3006
     - clock stage of make-signoff-13
     - +20.2
     - 0
     - +14.2
     - \-
     - \-
     - \-
     - `2026-12-26-make-signoff-12`_
   * - grt-16
     - d7c3006
     - global route of make-signoff-13: GRT-0116, congestion over the north row of history banks on the banks' read buses
     - \-
     - \-
     - \-
     - 431
     - \-
     - \-
     - `2026-12-26-make-signoff-12`_
   * - grt-trial-13
     - d7c3006
     - global route alone on make-signoff-13's clock-stage database with the M4 to M7 adjustment at 0.12
     - \-
     - \-
     - \-
     - 278
     - \-
     - \-
     - `2026-12-26-make-signoff-12`_
   * - place-17
     - c6f76ae
     - placement of make-signoff-14: 46.85% at the floorplan, 50.04% placed, 12 chains of 883 to 884
     - -0.8
     - -0.001
     - \-
     - \-
     - \-
     - 12,566.9
     - `2026-12-26-make-signoff-14`_
   * - cts-17
     - c6f76ae
     - clock stage of make-signoff-14
     - +23.5
     - 0
     - +14.9
     - \-
     - \-
     - \-
     - `2026-12-26-make-signoff-14`_
   * - grt-17
     - c6f76ae
     - global route of make-signoff-14 with 10 rounds of rip-up: GRT-0116, one track over on M6 and M7 along the spine's read buses
     - \-
     - \-
     - \-
     - 288
     - \-
     - \-
     - `2026-12-26-make-signoff-14`_
   * - grt-trial-14a
     - c6f76ae
     - global route alone on cts-17, as grt-17 (10 rounds, 0.20 above M3)
     - \-
     - \-
     - \-
     - 288
     - \-
     - \-
     - `2026-12-26-make-signoff-14`_
   * - grt-trial-14b
     - c6f76ae
     - global route alone on cts-17 with 40 rounds of rip-up, 0.20 above M3; taken
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - `2026-12-26-make-signoff-14`_
   * - grt-trial-14c
     - c6f76ae
     - global route alone on cts-17 with 10 rounds and 0.15 above M3
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - `2026-12-26-make-signoff-14`_
   * - grt-18
     - 16a1da5
     - global route of make-signoff-14 with 40 rounds of rip-up, then repair: 7,373 hold buffers; the estimate reads -95.1 ps on the shootdown port's data registers
     - -95.1
     - -0.498
     - +29.4
     - 0
     - \-
     - \-
     - `2026-12-26-make-signoff-14`_
   * - route-16
     - 16a1da5
     - detailed route of make-signoff-14, 27 min 48 s, 18.7 GB peak; extracted in the ECO stage: setup -8.2 ps, hold +6.1 ps
     - -8.2
     - -0.008
     - +6.1
     - \-
     - 0 router violations
     - \-
     - `2026-12-26-make-signoff-14`_
   * - eco-12a
     - 7a427f2
     - ECO with repair_design at a 5% margin: 21 cells added, 21 resized; 171 router violations after five attempts, stopped
     - \-
     - \-
     - \-
     - \-
     - 171 router violations
     - \-
     - `2026-12-26-make-signoff-14`_
   * - eco-12b
     - bfdcf52
     - ECO with repair_design without margin: 13 added, 19 resized; 36 router violations after three attempts, stopped
     - \-
     - \-
     - \-
     - \-
     - 36 router violations
     - \-
     - `2026-12-26-make-signoff-14`_
   * - eco-12c
     - bfdcf52 without repair_design
     - ECO with timing repair alone (outside make, on a copy of route-16): 5 hold buffers, 18 resized; 37 router violations after three attempts, stopped
     - \-
     - \-
     - \-
     - \-
     - 37 router violations
     - \-
     - `2026-12-26-make-signoff-14`_
   * - eco-12d
     - f28cbc5
     - ECO with threshold swaps of the same footprint alone (eco.tcl of f28cbc5 run outside make on a copy of route-16): 18 resized, 29 nets routed again; 30 router violations after three attempts, stopped in the fourth
     - \-
     - \-
     - \-
     - \-
     - 30 router violations
     - \-
     - `2026-12-26-make-signoff-14`_
   * - eco-13
     - bc5e755
     - ECO of threshold swaps alone on parasitics extracted in a session of its own (outside make, on a copy of route-16): 7 cells swapped, none moved, no wire changed, 9 slew pins to 0
     - +9.4
     - 0
     - +6.1
     - \-
     - no routing
     - \-
     - `2026-12-26-make-signoff-15`_
   * - eco-14
     - bc5e755
     - ECO stage of make-signoff-15 under make, on route-16: the same 7 swaps; ECO, finish and GDS in 5 minutes
     - +9.4
     - 0
     - +6.1
     - \-
     - no routing
     - \-
     - `2026-12-26-make-signoff-15`_
   * - eco-15
     - baade98
     - ECO stage of make-signoff-15 run again under make after a cleanup of flow/eco.tcl (an unused counter, a one-path loop and two equal comparison loops): 6_3_eco.odb, 6_3_eco.rpt and 6_3_eco_cells.rpt equal byte for byte to eco-14's; a guard copy of the new script still stops with "moved or resized 1 cells and changed 1 wires"
     - +9.4
     - 0
     - +6.1
     - \-
     - no routing
     - \-
     - `2026-12-26-make-signoff-15`_
   * - make-signoff-15
     - d7b8626
     - final database, GDS and views of make-signoff-14's layout after eco-14; sign-off figures
     - +9.4
     - 0
     - +6.1
     - \-
     - drc pass, 0 routing violations
     - 13,263
     - `2026-12-26-make-signoff-15`_

.. list-table:: Verification runs
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Record
   * - bench-1
     - 2645395
     - 12 of 12 runs pass; 1,644 checks per kcycle (test=workload), 2,000
       (test=peak), trigger latency 7 cycles (test=stale)
     - `2026-12-22-bench`_
   * - mutants-1
     - 2645395
     - 19 of 30 and 14 of 20 (control) caught
     - `2026-12-22-mutants`_
   * - mutants-2
     - fa3a8d3
     - 21 of 30 and 15 of 20 (control) caught
     - `2026-12-22-mutants`_
   * - mutants-3
     - 10d2419
     - 23 of 30 caught (needs 26), control draw passes
     - `2026-12-23-mutants`_
   * - mutants-4
     - 0792e07
     - 26 of 30 and 17 of 20 (control) caught; coverage 98.9% of lines, 98.3% of branches
     - `2026-12-23-mutants`_
   * - scan-1
     - 6547888
     - shift simulation of the grt-1 netlist: 12 chains, 3,081 bits compared, no mismatch
     - `2026-12-23-route`_
   * - signoff-r1
     - 4ebd925
     - sign-off command on the route-1 database, --only routing,placement,macros: all pass (routing 6 of 6)
     - `2026-12-23-route`_
   * - model-1
     - 1386c89
     - both Murphi models pass, 1,744,603 and 1,845,472 states
     - `2026-12-22-model`_
   * - early-1
     - 122cbbd
     - signoff --early on place-1b: SIGNOFF PARTIAL, lock, placement, constrained, exceptions and sdc pass
     - `2026-12-22-place`_
   * - coverage-1
     - aebee80
     - 98.7% of lines and 98.1% of branches over the twelve bench runs
     - `2026-12-23-checks`_
   * - xsim-1
     - 1111ada
     - four-state reset simulation of the synthesized netlist passes, no
       control output unknown after reset
     - `2026-12-23-checks`_
   * - power-1
     - 151995c
     - idle standard-cell power 1.256 mW against 11.580 mW at full load
       (10.8%), synthesized netlist at TT with no parasitics (estimate)
     - `2026-12-23-checks`_
   * - signoff-t1
     - 1f99cbb
     - sign-off timing group on route-1: parasitics and corners pass; electrical (scan_en slew) and slack (setup -34.8 ps, shift hold -94.5 ps) fail
     - `2026-12-23-signoff`_
   * - signoff-r2
     - 1f99cbb
     - every other layout and netlist check on route-1: 13 pass (DRC, LVS, equiv, rtl, power 124.9 mW, IR 2.03%); structure and clocks fail
     - `2026-12-23-signoff`_
   * - views-r1
     - 1f99cbb
     - views of route-1 at SS; four-state simulation of its netlist passes; idle power 17.3% with parasitics (fails 15%)
     - `2026-12-23-release`_
   * - make-signoff-1
     - f8dead2
     - make signoff in a clean clone: reached route-2, stopped at the ECO stage's crash; not complete
     - `2026-12-23-release`_
   * - make-signoff-2
     - c4ed087
     - make signoff in a clean clone, 2 h 27 min: every stage to GDS, views, the whole sign-off run and the own checks; SIGNOFF OPEN (slack, clocks, electrical); clock and idle power checks fail
     - `2026-12-23-make-signoff-2`_
   * - signoff-m2
     - c4ed087
     - sign-off command on route-3: 24 pass; setup -8.7 ps (1 endpoint), hold -2.0 ps func FF, -32.6 ps shift FF from scan_in, 53 slew pins, port skew 108.4 ps, clock slew 93.3 ps
     - `2026-12-23-make-signoff-2`_
   * - power-cts-1
     - c4ed087
     - idle power on the cts netlist of make-signoff-2, no parasitics: 17.6% (4.110 of 23.402 mW); 114 latency-balancing delay buffers take 1.000 mW of the idle figure
     - `2026-12-23-clock-power`_
   * - cts-x1
     - c4ed087
     - tree built without latency balancing: core insertion 707.2 ps and skew 604.4 ps against 596.0 and 493.2 with it; not taken
     - `2026-12-23-clock-power`_
   * - clk-1 to clk-5
     - 0727c97
     - clock structure alone on place-4 (trunk, 40 taps, gate clones, local trees, padding, leg sizing); clk-5 taken: taps 370 to 446 ps at SS, spread 75.6 ps
     - `2026-12-24-clock-structure`_
   * - cts-3
     - 0727c97
     - clock stage with the structure and timing repair on place-4: setup +11.8 ps, hold +14.6 ps; core_clk 445.8 ps, spread 119.1 ps; lite_clk 565.0 ps; 0 registers behind a gate below its tap
     - `2026-12-24-clock-structure`_
   * - grt-4
     - 0727c97
     - global route after cts-3: 0 overflow, 1,313,840 um, setup +20.6 ps, hold +19.5 ps, 606 hold buffers; core_clk 437.1 ps and 121.3 ps at SS, 273.2 ps and 75.9 ps at FF
     - `2026-12-24-clock-structure`_
   * - clk-6
     - 6bb3b93
     - lite root buffer and DFFHQNx3 divider: lite_clk sinks 448 to 488 ps at the clock stage, against 531 to 565 ps
     - `2026-12-24-clock-structure`_
   * - make-signoff-3
     - 6bb3b93
     - make signoff in a clean clone with the clock structure and both RTL changes: place-5 WNS +11.1 ps; cts-4 setup +20.4 ps, hold +11.4 ps; grt-5 0 overflow, +19.2 ps, +16.3 ps; route-4 stopped at 2,245 violations after three passes (536 Rect Only on M5)
     - `2026-12-24-make-signoff-3`_
   * - power-cts-2
     - 6bb3b93
     - idle power on the cts netlist of make-signoff-3, no parasitics: 15.7% (3.809 of 24.224 mW) against 17.6% in power-cts-1; local trees 1.385 mW, register file flops 0.568 mW
     - `2026-12-24-make-signoff-3`_
   * - ci-4
     - 279471d
     - CI rehearsal from a clean clone with an empty HOME, function checks beside the flow: CI PASS in 1,357 s beside a placement and a gate-level power run
     - \-
   * - grt-6
     - d693872
     - make route in the clone with the trunk rule on M6 and M7 only: 0 overflow, 1,290,870 um, setup +4.4 ps, hold +16.8 ps, 1,003 hold buffers; core_clk 455.3 ps and 134.0 ps at SS; route-5 stopped by hand in its first pass
     - `2026-12-24-make-signoff-3`_
   * - ci-5
     - 28193a5
     - CI rehearsal from a clean clone with an empty HOME and no other run on the machine: CI PASS in 1,058 s
     - \-
   * - ci-6
     - 6b428b0
     - CI rehearsal from a clean clone with an empty HOME beside make-signoff-4's sign-off run and make-signoff-5's clock stage: CI PASS in 1,370 s
     - \-
   * - clk-7 to clk-19
     - 5830db1, d032d63
     - second round of the clock structure alone on place-5 (own local trees, half spines, legs at their taps, lite tree of own, padding above 20 ps); clk-19 taken: core 385.6 ps, skew 77.1 ps at SS from the pin
     - `2026-12-24-clock-leaves`_
   * - cts-5
     - 5830db1
     - clock stage with repair on place-5 at 3 threads: core 399.9 ps and 91.4 ps, lite 407.7 ps at SS, 1,996 hold buffers
     - `2026-12-24-clock-leaves`_
   * - make-signoff-4
     - d693872 flow, clone at c7a5066
     - route-6 from grt-6: 0 violations in 97 min; SIGNOFF FAIL (DRC M6.W.3 on 7 trunk wires), slack -42.1 ps, port skew 65.1 ps, 89 slew pins; core skew 141.7 ps at SS routed
     - `2026-12-24-make-signoff-4`_
   * - make-signoff-5
     - 6b428b0
     - second clock round routed: route-7 0 violations in 24 min; SIGNOFF OPEN, 24 passed; core 402.0 ps and skew 84.1 ps, lite 375.3 ps at SS; setup -19.3 ps on 1 endpoint; idle 16.4%
     - `2026-12-24-make-signoff-5`_
   * - eco-3
     - ef91095
     - ECO stage on route-7: 127 cells added, 5 resized, 235 nets routed again, 0 router violations; extracted setup -19.3 to +9.8 ps, hold -4.2 to +9.5 ps
     - `2026-12-24-make-signoff-5`_
   * - ci-7
     - 13cf7fe
     - CI rehearsal from a clean clone with an empty HOME, no other run on the machine: CI PASS in 880 s
     - \-
   * - equiv-regs-1
     - b01e977
     - Yosys equivalence of the rewritten register file against the former one: 1,142 of 1,142 points proven by induction; a copy without the counter clear in the enable fails with 256 unproven
     - `2026-12-24-idle-and-leaves`_
   * - synth-regs-1
     - b01e977
     - synthesis: 551 of 594 register-file flops behind leaf gates (32 before), 67 leaf gates (48); bench 16 of 16, mutants 2 of 2, coverage 3 of 3 in 201 s
     - `2026-12-24-idle-and-leaves`_
   * - cts-7a, cts-7b, cts-7
     - 971e627
     - leaf span 30 um, 50 um, and 50 um with a branch level over 60 um, on make-signoff-5e's placement: core 384.3, 385.6 and 385.6 ps, skew 82.1, 78.8 and 78.8 ps, lite 420.4, 458.1 and 436.3 ps at SS (cts-6r: 385.6, 77.1 and 407.7 ps); cts-7 taken
     - `2026-12-24-idle-and-leaves`_
   * - ndr-1
     - 971e627
     - trunk rule of triple width on M6 and M7 with clock nets held to M6 and M7: with 50 iterations a round, global route still overflowing 65 iterations into its second round, stopped; with 10, 0 overflow (rule off 3 nets), route 0 violations; core 359.3 ps and 88.2 ps, lite 409.4 ps and 96.2 ps at SS with the flow's own extraction; not taken through sign-off
     - `2026-12-24-idle-and-leaves`_
   * - make-signoff-6
     - 971e627
     - release 1.0 run: make signoff in a clean clone, 3 h 28 min, every stage to GDS with the ECO stage, the views, the whole sign-off run and the own checks; SIGNOFF FAIL on a stale pending row (clock slew and port skew now pass) and stale views (rebuilt 5 of 5 once committed); setup +21.3 ps, hold +16.0 ps, DRC 0, IR 2.06%; core 384.7 ps and 84.8 ps (open), lite 411.7 ps, idle 14.0%
     - `2026-12-24-make-signoff-6`_
   * - t1 clock check
     - d7b25c4
     - trial t1 at SS: clock stage 317.7 ps and 55.9 ps, global route 345.2 and 82.9 ps, flow extraction 350.9 and 80.6 ps; lite 380.9 ps extracted
     - `2026-12-24-trunk-and-copies`_
   * - t2, t3a, t3
     - d7b25c4, c2bafee
     - clock stage at SS: inverters at the spine 322.3 ps and 64.8 ps (not taken); strap clearance, copies per six leaves and smaller free tap buffers 314.6 and 53.4 ps; with legs down to BUFx2 316.4 and 52.1 ps
     - `2026-12-24-trunk-and-copies`_
   * - ci-8
     - de8999d
     - CI rehearsal from a clean clone with an empty HOME, beside the release run's global and detailed route: CI PASS in 926 s
     - \-
   * - ci-9
     - 9c71104
     - CI rehearsal from a clean clone with an empty HOME, beside the ECO stage of ndr-1 at 4 threads: CI PASS in 863 s
     - \-
   * - make-signoff-7
     - c2bafee
     - release 1.1 run: make signoff in a clean clone, 3 h 2 min, every stage to GDS with the ECO stage, the views, the whole sign-off run and the own checks; SIGNOFF FAIL only on the views of the run before (rebuilt 5 of 5 once committed); setup +10.6 ps, hold +8.3 ps, clocks 13 of 13, DRC 0, IR 2.06%; core 352.0 ps (open) and 71.7 ps, lite 380.9 ps
     - `2026-12-24-make-signoff-7`_
   * - ci-10
     - 6f2cc9f
     - CI rehearsal from a clean clone with an empty HOME, beside the global route of make-signoff-7: CI PASS in 988 s
     - \-
   * - ci-11
     - 23360cb
     - CI rehearsal from a clean clone with an empty HOME, beside make-signoff-7's last own checks: CI PASS in 923 s
     - \-
   * - make-signoff-8
     - abf7ceb, 2a97d9b
     - release 1.2 run: make views in a clean clone of abf7ceb (3 h 0 min), views committed at 2a97d9b, then make signoff on that build in the clone at 2a97d9b; SIGNOFF FAIL on routing only (one M6 spacing, ECO net beside the trunk), rebuilt 5 of 5; setup +26.0 ps, hold +9.4 ps, clocks 13 of 13, DRC 0, IR 2.06%; core 334.6 ps and 54.4 ps, lite 390.1 ps and 66.4 ps, idle 13.9%
     - `2026-12-25-make-signoff-8`_
   * - make-signoff-8b
     - 82d1310
     - make views in a second clean clone beside make-signoff-8, same flow files as abf7ceb: final database byte for byte equal, abstract, four timing models and audit equal to the committed views; sign-off step not run
     - `2026-12-25-make-signoff-8`_
   * - t5
     - c86dc8a
     - clock stage at SS on make-signoff-8's placement with the trunk rule's spacing from the spacing table: 0.072 um on M6 and M7, core 315.2 ps and 50.9 ps estimated, as cts-11
     - `2026-12-25-make-signoff-8`_
   * - t4
     - abf7ceb
     - clock stage at SS on make-signoff-7's placement, leaf groups split at macros: 0 of 709 flop leaves span a macro (27 of 702 before); core 315.2 ps and 50.9 ps estimated
     - `2026-12-25-make-signoff-8`_
   * - ci-12
     - 7579712
     - CI rehearsal from a clean clone with an empty HOME, beside the clock stage and global route of make-signoff-8: CI PASS in 978 s
     - \-
   * - ci-13
     - 4986c24
     - CI rehearsal from a clean clone with an empty HOME, beside the sign-off routing check on make-signoff-8's build: CI PASS in 1,455 s, over the 20 min aim under that load
     - \-
   * - bench-2
     - ae566b3
     - the eight new bench runs on the RTL before the mends: barrier_kind, rate_kind, stop_withdraw, capture_lane, cap_high_word, expiry_bound, scrub_load and lite_cut each fail for their fault, and the 15 earlier runs pass
     - `2026-12-25-make-signoff-9`_
   * - signoff-probe-14
     - f28cbc5 on route-16
     - sign-off command on make-signoff-14's detailed-route database (no ECO, no fill, no GDS), --only placement, structure, crossings, equiv, macros, rtl, parasitics: all 7 pass; rtl 6 of 6 items, parasitics 3 of 3
     - `2026-12-26-make-signoff-14`_
   * - signoff-probe-14b
     - f28cbc5 on route-16
     - sign-off command on the same database, timing, electrical, power and grid groups: slack fails (setup -8.2 ps on 1 of 24,015 endpoints, u_inv_port.port_vpn[4]; hold +6.1 ps), electrical fails (9 pins over the slew limit, worst 362 ps against 320); corners, grid, power (124.31 mW), clocks (port skew 34.1 ps), sdc, constrained, exceptions, routing and IR (1.82% VDD, 1.81% VSS) pass
     - `2026-12-26-make-signoff-14`_
   * - ci-25
     - 68e2169
     - CI rehearsal from a clean clone with an empty HOME, beside the sign-off probes of make-signoff-14: CI PASS in 1,282 s
     - \-
   * - model-2
     - 1922508
     - both Murphi models pass with the paced scrubber's port rule, 1,744,603 and 2,380,295 states in 52 s and 209 s at 4 threads
     - `2026-12-25-make-signoff-9`_
   * - func-1
     - e55c017
     - signoff --only lock,design,bench,mutants,coverage: FAIL, test=peak 1,999 checks per kcycle under the sign-off bench's seed, a scrub forced onto a lane's bank after eight refusals
     - `2026-12-25-make-signoff-9`_
   * - xsim-2, xsim-3
     - b6aaf4d, 98f9abb
     - four-state reset simulation of the synthesized netlist: FAIL, xtrig_out unknown after reset through the timeout scan's age test of the unread macro output; PASS once the test is registered
     - `2026-12-25-make-signoff-9`_
   * - func-2
     - 7141af3
     - FAIL on mutants, 25 of 30 caught (needs 26); bench, coverage, design and lock pass
     - `2026-12-25-make-signoff-9`_
   * - func-3
     - 0e09c49
     - PASS: bench 16 of 16 items, coverage 98.9% of lines and 98.5% of branches, mutants 26 of 30 and 18 of 20 (control); peak 2,000, workload 1,655 checks per kcycle, trigger latency 7 cycles
     - `2026-12-25-make-signoff-9`_
   * - ci-14
     - 0e09c49
     - CI rehearsal from a clean clone with an empty HOME: FAIL in the placement gate, 308 unconstrained endpoints of the scrubber, whose unit gate had its enable held at 1
     - `2026-12-25-make-signoff-9`_
   * - wd-1
     - 4499573
     - 48 stress runs of stops with barriers and MMU holds past the return bound, on the RTL with and without the withdrawal mend: every failure traced to the scratch MMU and the bench's reference, none to the RTL
     - `2026-12-25-make-signoff-9`_
   * - ci-15
     - ed202a5
     - CI rehearsal from a clean clone with an empty HOME, beside the placement and clock stages of make-signoff-9: CI PASS in 1,513 s; placement gate passes; mutants 27 of 30 and 18 of 20, coverage 98.9% and 98.5%
     - \-
   * - routing-9
     - ed202a5
     - signoff --only routing on make-signoff-9's final database: OPEN, 4 of 6; three signal nets open at M1 pins and one M7 spacing beside clock_lite_root_buffer_clk
     - `2026-12-25-make-signoff-9`_
   * - ci-16
     - ec43580
     - CI rehearsal from a clean clone with an empty HOME, beside the global and detailed route of make-signoff-9: CI PASS in 1,338 s
     - \-
   * - signoff-9p
     - 83dc670
     - whole sign-off run on make-signoff-9's final database and views: FAIL, 23 pass; rtl, lvs (3 opens), parasitics, goals (die 81,434 um2) and record fail, routing open
     - `2026-12-25-make-signoff-10`_
   * - drc-trial
     - b5d30aa
     - the router's own check (drt::check_drc_cmd) around (257.44, 7.70) um on make-signoff-9's final database: nothing as read back, one M7 Metal Spacing between clock_lite_root_buffer_clk and _070066_ with patches on the trunk outlines
     - `2026-12-25-make-signoff-10`_
   * - signoff-10
     - 7319d6d, eco.tcl of b5d30aa
     - whole sign-off run on make-signoff-10 with --record: FAIL, 26 pass; rtl (3,005 registers differ), goals (die 81,434 um2) and routing (only the stale pending row) fail; lvs 0 opens, routing 0 violations; own checks pass, LEF read-back self-test failed on its fixed pin height
     - `2026-12-25-make-signoff-10`_
   * - ci-17
     - b5d30aa
     - CI rehearsal from a clean clone with an empty HOME, beside make-signoff-10 and make-signoff-11: CI PASS in 1,264 s
     - \-
   * - rtl-trial-1
     - b5d30aa
     - synthesis with the FSM pass left out, compared with the RTL by the sign-off command's comparison code: the 584 counter-examples through the generators' state clear, 2,520 registers stay unpaired, 80,906 cells
     - `2026-12-25-make-signoff-10`_
   * - ci-18
     - ab41960
     - CI rehearsal from a clean clone with an empty HOME, beside the sign-off of make-signoff-11: CI PASS in 1,187 s
     - \-
   * - signoff-11
     - 0a3b9c1 with make-signoff-11's views
     - whole sign-off run on make-signoff-11 with --record: 27 pass; rtl open (3,005 registers differ); goals fails only on its stale pending row, die 80,355 um2; own checks pass, lite skew 79.5 ps
     - `2026-12-25-make-signoff-11`_
   * - ci-19
     - f441f29
     - CI rehearsal from a clean clone with an empty HOME: CI PASS in 1,110 s
     - \-
   * - bench-25
     - 0711d76 on the RTL of f441f29
     - the new runs barrier_rate, barrier_latency and timeout_queue fail as written: 1,838 checks per kcycle, xtrig_out up to 12 cycles after a failing translation, tag 0 reported as a request timeout at R - I = 16,383
     - `2026-12-26-make-signoff-12`_
   * - bench-26
     - 0a1da83
     - 27 of 27 runs pass; barrier_rate 2,000 checks per kcycle, barrier_latency 7 cycles, timeout_queue passes, workload 1,650, peak 2,000, stale 7 cycles
     - `2026-12-26-make-signoff-12`_
   * - func-4
     - 4646f58
     - PASS: bench 16 of 16 items, coverage 99.1% of lines and 98.7% of branches, mutants 26 of 30 and 19 of 20 (control)
     - `2026-12-26-make-signoff-12`_
   * - ci-20
     - 0a1da83
     - CI rehearsal from a clean clone with an empty HOME, beside make-signoff-12: CI PASS in 1,167 s
     - \-
   * - rtl-bisect
     - abf7ceb to 1922508
     - the rtl check on synthesized databases passes at abf7ceb, e3283d1, 225ce85 and f852807, and fails at 1922508, whose only RTL commit is b630d91
     - `2026-12-26-make-signoff-12`_
   * - rtl-probe-1
     - 7830117
     - the rtl check on make-signoff-12a's placed database: FAIL, 2,515 registers differ, 230 RTL registers unpaired
     - `2026-12-26-make-signoff-12`_
   * - rtl-probe-2
     - 0055deb
     - the rtl check on the synthesized database with flops named after the flat RTL: FAIL, 2,823 registers differ, 156 RTL registers unpaired
     - `2026-12-26-make-signoff-12`_
   * - rtl-probe-3
     - 0055deb with two RTL readers of the lane bits changed
     - the same netlist against RTL that ignores the lane bits in the arbiter's member test and the table's in-flight compare: FAIL, 1,847 registers differ
     - `2026-12-26-make-signoff-12`_
   * - rtl-probe-4
     - d7c3006
     - the rtl check on the synthesized database of the synthesis that keeps every RTL register: PASS, 11,028 of 11,028 registers, 508 outputs, 2,674 macro inputs
     - `2026-12-26-make-signoff-12`_
   * - ci-21
     - 1238511
     - CI rehearsal from a clean clone with an empty HOME, beside make-signoff-12 and make-signoff-13: CI PASS in 1,108 s
     - \-
   * - ci-22
     - 2426630
     - CI rehearsal from a clean clone with an empty HOME, beside the sign-off of make-signoff-12: CI PASS in 1,221 s
     - \-
   * - signoff-12
     - 2426630 with make-signoff-12's views
     - whole sign-off run on make-signoff-12 with --record: FAIL, 25 pass; rtl open (3,056 registers differ); parasitics (286 output-port nets with partial parasitics), power and IR fail on flops named like their port bits; setup +45.3 ps, hold +7.8 ps, lvs 0 opens, routing 0 violations, die 80,355 um2
     - `2026-12-26-make-signoff-12`_
   * - checks-12
     - 2426630 on make-signoff-12
     - own checks: clock check core 349.9 ps and 75.9 ps, lite 388.7 ps and 67.0 ps at SS, 95.3% gated; scan shift, four-state reset, LEF read-back, utilization, stage audit and self-tests pass; idle power 11.8% with 5,980 unread SPEF lines, FAIL once the check rejects them
     - `2026-12-26-make-signoff-12`_
   * - ci-23
     - b72b757
     - CI rehearsal from a clean clone with an empty HOME, the commit that records make-signoff-12: CI PASS in 1,209 s
     - \-
   * - rtl-probe-5
     - 0ccb8e0
     - the rtl check on the synthesized database of the synthesis that keeps every RTL register, after the constant and copied register bits became assignments: PASS, 6 of 6 items, 10,617 flops
     - `2026-12-26-make-signoff-14`_
   * - structure-probe-5
     - 0ccb8e0
     - structure and size on the same database: every listed constant output found except request bit 15, now a kept flop; scan ports and the lockup latch not yet inserted
     - `2026-12-26-make-signoff-14`_
   * - bench-27
     - d428709
     - stray_burst and stray_train (c147682) on the mended capture: 29 of 29 runs pass; on de46958 stray_burst fails (CAP_COUNT +1 for two responses), and on 0ccb8e0 stray_train fails (one record in three cycles)
     - `2026-12-26-make-signoff-14`_
   * - func-14
     - c6f76ae
     - bench, mutants and coverage: all pass; coverage 98.7% and 98.4% by design.json's runs; mutant survivors 0, 3, 9, 19 and control 108
     - `2026-12-26-make-signoff-14`_
   * - bench-28
     - 2b100a4
     - stop_lone and barrier_timeout (055cacd, 1d1f26b) fail on hand-made copies of mutant survivors 3 and 0 and pass on the RTL; 31 of 31 runs pass
     - `2026-12-26-make-signoff-14`_
   * - mutants-5
     - 40044ef
     - update_turn, written from the TLBX Specification, section 9.2, fails on a hand-made copy of survivor 108 (writes from generators 1, 0, 2 where 1, 2, 0 is due) and passes on the RTL; 32 of 32 runs pass; the sign-off command's bench and mutants checks alone: 28 of 30 as before, control 20 of 20 against 19 of 20 on 29c31eb, no other verdict changed
     - \-
   * - ci-24
     - 2b100a4
     - CI rehearsal from a clean clone with an empty HOME, beside the global route of make-signoff-14: CI PASS in 1,196 s
     - \-
   * - model-2
     - dae999a
     - the three Murphi models pass: messages 1,744,603 states in 41 s, pipeline 2,380,295 in 167 s, barrier 677,668 in 108 s; each of the barrier model's three switches gives its error
     - `2026-12-26-make-signoff-14`_
   * - signoff-15
     - d7b8626 with make-signoff-15's views
     - whole sign-off run on make-signoff-15 with --record: SIGNOFF PASS, 29 pass, none pending; rtl 6 of 6, gatesim 24 of 24, setup +9.4 ps, hold +6.1 ps, no slew over, drc and lvs pass (0 of 106,130 nets open), routing 0 violations, IR 1.86% and 1.82%, power 124.3 mW, mutants 28 of 30 and 19 of 20, coverage 99.1% and 98.8%
     - `2026-12-26-make-signoff-15`_
   * - eco-guard-1
     - bc5e755, a copy of flow/eco.tcl
     - the ECO with one cell moved by one site and one net's wire taken off after its swaps, on a copy of route-16: stopped with "moved or resized 1 cells and changed 1 wires", no database written
     - `2026-12-26-make-signoff-15`_
   * - eco-guard-2
     - bc5e755, a copy of flow/eco.tcl
     - the ECO with no swap allowed, on a copy of route-16: stopped with "left setup at -8.2 ps and 9 pins over their slew limit", no database written
     - `2026-12-26-make-signoff-15`_
   * - checks-15
     - d7b8626 on make-signoff-15
     - own checks: clock check core 349.2 ps and 71.9 ps, lite 376.8 ps and 52.9 ps at SS, 95.3% gated; idle power 12.2% with every pin annotated; scan shift, four-state reset, LEF read-back, utilization, stage audit and self-tests pass
     - `2026-12-26-make-signoff-15`_
   * - ci-26
     - 942af2b
     - CI rehearsal from a clean clone with an empty HOME, after make-signoff-15 with no other run on the machine: CI PASS in 1,268 s
     - \-
   * - ci-27
     - 40044ef
     - CI rehearsal from a clean clone with an empty HOME, with the bench run update_turn: CI PASS in 1,199 s
     - \-
   * - ci-28
     - e1e8725
     - CI rehearsal from a clean clone with an empty HOME, after the ECO script cleanup: CI PASS in 1,262 s
     - \-

.. _2026-12-22-synth: 2026-12-22-synth.rst
.. _2026-12-22-place: 2026-12-22-place.rst
.. _2026-12-22-bench: 2026-12-22-bench.rst
.. _2026-12-22-mutants: 2026-12-22-mutants.rst
.. _2026-12-22-model: 2026-12-22-model.rst
.. _2026-12-25-make-signoff-9: 2026-12-25-make-signoff-9.rst
.. _2026-12-23-checks: 2026-12-23-checks.rst
.. _2026-12-23-place: 2026-12-23-place.rst
.. _2026-12-23-cts: 2026-12-23-cts.rst
.. _2026-12-23-route: 2026-12-23-route.rst
.. _2026-12-23-mutants: 2026-12-23-mutants.rst
.. _2026-12-23-signoff: 2026-12-23-signoff.rst
.. _2026-12-23-release: 2026-12-23-release.rst
.. _2026-12-23-clock-power: 2026-12-23-clock-power.rst
.. _2026-12-23-make-signoff-2: 2026-12-23-make-signoff-2.rst
.. _2026-12-24-eco: 2026-12-24-eco.rst
.. _2026-12-24-clock-structure: 2026-12-24-clock-structure.rst
.. _2026-12-24-make-signoff-3: 2026-12-24-make-signoff-3.rst
.. _2026-12-24-clock-leaves: 2026-12-24-clock-leaves.rst
.. _2026-12-24-make-signoff-4: 2026-12-24-make-signoff-4.rst
.. _2026-12-24-make-signoff-5: 2026-12-24-make-signoff-5.rst
.. _2026-12-24-idle-and-leaves: 2026-12-24-idle-and-leaves.rst
.. _2026-12-24-make-signoff-6: 2026-12-24-make-signoff-6.rst
.. _2026-12-24-trunk-and-copies: 2026-12-24-trunk-and-copies.rst
.. _2026-12-24-make-signoff-7: 2026-12-24-make-signoff-7.rst
.. _2026-12-25-make-signoff-8: 2026-12-25-make-signoff-8.rst
.. _2026-12-25-make-signoff-10: 2026-12-25-make-signoff-10.rst
.. _2026-12-25-make-signoff-11: 2026-12-25-make-signoff-11.rst
.. _2026-12-26-make-signoff-12: 2026-12-26-make-signoff-12.rst
.. _2026-12-26-make-signoff-14: 2026-12-26-make-signoff-14.rst
.. _2026-12-26-make-signoff-15: 2026-12-26-make-signoff-15.rst
