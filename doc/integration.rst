.. ============================================================================
.. integration.rst  TLBX hand-off views and chip integration
.. ============================================================================

#####################
TLBX Integration Note
#####################

1. Design
=========

TLBX is hardened flat as the level ``tlbx`` in ASAP7 and is placed four
times on the validation die, once beside the MMU of each core cluster. The
die measures 346.46 um by 231.93 um (80,355 um2) with a core of 343.01 um by
228.69 um, and it holds 22 SRAM macros (make-signoff-15). The
block has one supply pair, VDD and VSS. Signals use M1 to M7 inside the
block, and M8 and M9 carry the power grid only.

The function behind the ports is given in the TLBX Specification and the
TLBX Interface, whose port tables hold every name and width.

2. Pins and Port Budgets
========================

2.1 Pins by Edge
----------------

Every port group sits on one edge of the outline, and the east edge has no
pins. The pins per edge and their layers are listed in the table below. The
specification allows two layers on each edge, and the floorplan script puts
every pin on the lower one.

=====  ==============================================================  ====  =============  ==============
Edge   Interfaces                                                      Pins  Planned layer  Placed layer
=====  ==============================================================  ====  =============  ==============
west   request and return lanes, shootdown, completion, cross-trigger  432   M4 or M6       M4
north  AXI4 write master                                               210   M5 or M7       M5
south  AXI4-Lite, phase, scan, clock and resets                        137   M5 or M7       M5
east   none                                                            0     none           none
=====  ==============================================================  ====  =============  ==============

Each pin is 0.24 um deep from the outline and 0.024 um wide, centred on a
track of its layer (0.048 um pitch). The pins of a group are spread evenly
between points 6 um from the corners, and every bus lies in bit order. On
the west edge the groups run from north to south in the order
``mmu_inv_``, ``mmu_req0_``, ``mmu_rsp0_``, ``mmu_rsp1_``, ``mmu_req1_``
and ``xtrig_``. On the south edge the scan ports take the west part, and
``rst_lite_n``, ``core_clk`` and ``rst_n`` stand within 3 um of each other
in the clock gap between the second and third bank columns, about 3 um east
of the middle. ``core_lite_phase`` and the AXI4-Lite ports take the east
part.

2.2 Port Budgets
----------------

Every input is registered before use and every output is driven from a
flop. The budgets below are the delays outside the block, counted from the
mean arrival of the port's clock at the block's port registers, with a
minimum of 0 ps in both directions. The top must meet them at the pins with
its own wires and cells.

===================================================  ============  ===========  ===========
Ports                                                Clock         Input delay  Output delay
===================================================  ============  ===========  ===========
``mmu_*``, ``xtrig_*`` (west)                        ``core_clk``  440 ps       440 ps
``axi_*`` (north)                                    ``core_clk``  680 ps       680 ps
``lite_*`` (south)                                   ``lite_clk``  1.25 ns      1.25 ns
``core_lite_phase`` (south)                          ``core_clk``  none         440 ps
``scan_in``, ``scan_out``, ``scan_en`` (shift only)  ``scan_clk``  1.25 ns      1.25 ns
``rst_n``, ``rst_lite_n``                            none          none         none
===================================================  ============  ===========  ===========

The resets are asynchronous inputs, so they carry a maximum delay of
1.25 ns from pin to synchronizer and no hold check. ``scan_mode`` is a
static input. The specification places the port registers within 30 ps of
the mean clock arrival. In make-signoff-15 the port skew is 34.1 ps on
``core_clk`` and 24.6 ps on ``lite_clk`` at SS, within the sign-off limits
of 62.5 ps and 125 ps.

3. Clocks
=========

The block takes two clock pins and derives one clock inside. The table
below lists them.

============  ===========================  =======  =====  ========================================
Clock         Source                       Period   Mode   Use
============  ===========================  =======  =====  ========================================
``core_clk``  port ``core_clk``            1.25 ns  func   all logic except the AXI4-Lite front end
``lite_clk``  divide-by-2 of ``core_clk``  2.50 ns  func   AXI4-Lite front end
``scan_clk``  port ``scan_clk``            10.0 ns  shift  every scan flop during shift
============  ===========================  =======  =====  ========================================

``lite_clk`` is synchronous to ``core_clk``. It is generated at the buffer
after the divider flop inside the block, and every path between the two
clocks is timed. No clock is asynchronous in functional mode. Both clocks
must keep running through either reset.

The AXI4-Lite master runs on its own 400 MHz clock, which it must align to
``lite_clk``. The output ``core_lite_phase`` is a ``core_clk`` flop that is
1 in the ``core_clk`` cycle that ends with a rising edge of ``lite_clk``.
A master that samples it on its copy of ``core_clk``, against the 440 ps
budget, can align its own clock to ``lite_clk``. The phase is fixed once
after each ``rst_n``, and ``core_lite_phase`` follows the divider from the
second ``core_clk`` edge after the release.

``scan_clk`` is used in shift only. With ``scan_mode`` at 1 both root
multiplexers select it, the ``lite_clk`` tree takes the core root and the
divider is bypassed. In functional mode ``scan_mode`` and ``scan_en`` must
be held at 0.

The clock insertion that the top sees is the block's own, from the clock
pin to the latest register. The table below gives the figures of
make-signoff-15 with the sign-off parasitics.

==========  ====================  ========  ========  ===========
Tree        Target at SS          SS        FF        Skew at SS
==========  ====================  ========  ========  ===========
core_clk    350 ps                349.2 ps  230.6 ps  71.9 ps
lite_clk    420 ps                376.8 ps  215.0 ps  52.9 ps
==========  ====================  ========  ========  ===========

4. Resets
=========

The block has two active-low reset inputs, asynchronous in assertion. Each
domain releases through its own synchronizer, two ``core_clk`` stages for
the core domain and three ``lite_clk`` stages for the AXI4-Lite domain. The
core domain sees ``rst_lite_n`` only through a further synchronizer of two
``core_clk`` stages, which holds the AXI4-Lite synchronizer, so a register
write that had reached the register file takes effect whole. Every
ready and valid output is 0 from the moment its domain's reset asserts. The
minimum lengths are given below.

==============  ==================================================================  ==============================
Reset           Clears                                                              Minimum length
==============  ==================================================================  ==============================
``rst_n``       the core and AXI4-Lite domains, and fixes the divider's phase       2 ``core_clk`` cycles (2.5 ns)
``rst_lite_n``  the AXI4-Lite front end only                                        2 ``core_clk`` cycles (2.5 ns)
==============  ==================================================================  ==============================

After ``rst_n`` rises the block leaves reset in the order below, counted in
rising edges of ``core_clk``.

=========  =====================================================================================
Core edge  Event
=========  =====================================================================================
1          first stage of the core synchronizer releases
2          core domain leaves reset
3          port reset copies release, and the return, completion and B ready outputs rise
4          first return, completion or B handshake can occur, and the divider is cleared
5          first rising edge of ``lite_clk``, at which the AXI4-Lite front end copies the register file's acknowledges
6          core-side AXI4-Lite synchronizer releases, and the register file takes requests from the next edge
7          first stage of the AXI4-Lite synchronizer releases
11         fourth rising edge of ``lite_clk``, after which the AXI4-Lite domain leaves reset
13         AXI4-Lite ready outputs rise
15         first AXI4-Lite handshake can occur
8,196      ``mmu_inv_valid`` can rise for the first time
=========  =====================================================================================

After ``rst_lite_n`` rises alone, the core side releases on the second to
fourth ``core_clk`` edge, by the pin's delay and whether its first
synchronizer stage resolves late, and the AXI4-Lite domain leaves reset on
the third rising edge of ``lite_clk`` after that release. Its ready outputs
rise one ``lite_clk`` edge later, and the first handshake can occur one edge
after that.

The neighbours must meet the reset rules of the TLBX Interface, section 9.
The mesh stop's AXI port must be reset by ``rst_n`` (review finding S3).
Before it leaves reset it must complete or discard every write that it has
accepted, so that no beat of a write from before the reset pairs with a
later one. The register master must not assert ``rst_n`` or ``rst_lite_n``
while a write is half transferred, unless it is reset by the same reset.
The MMU is not reset with the block.

5. Scan and Test Mode
=====================

Every functional flop is a scan flop in one of 12 chains, which were
stitched by location on the placed database. The chains of make-signoff-15
hold 10,606 scan flops, 883 to 884 each, so a load takes about 9 us at
100 MHz. The flops left out are the three reset synchronizers
(``u_clocks.u_core_sync`` and ``u_clocks.u_lite_core_sync``, two stages
each, and ``u_clocks.u_lite_sync``, three stages), the three one-stage reset copies beside the port groups and the
``lite_clk`` divider. The SRAM macros are not scanned.

One lockup latch stands where chain 8 passes from the ``lite_clk`` flops to
the ``core_clk`` flops, because in shift both trees carry ``scan_clk`` with
different insertion delays. Every scan flop has only an inverting output,
so a chain inverts once per flop. The chain description gives, for each
chain and each element, the parity of inversions from ``scan_in``.

The test pins are set as listed below. There is no capture mode.

=============  ==========  =======================================================
Pin            Functional  Shift
=============  ==========  =======================================================
``scan_mode``  0           1, both clock roots on ``scan_clk``
``scan_en``    0           1, every clock gate open through its test enable
``scan_clk``   not used    100 MHz shift clock
``scan_in``    not used    chain inputs on ``scan_clk``
``scan_out``   not used    chain outputs on ``scan_clk``
=============  ==========  =======================================================

The shift simulation of the final netlist of make-signoff-15 passed on all
12 chains (1,140 cycles, 3,074 bits compared).

6. Power Grid and IR Drop
=========================

6.1 Grid Offered to the Top
---------------------------

The block's grid has M1 and M2 rails, straps on M5, M6 and M7, a macro grid
over the SRAMs' M4 supply pins, and straps on M8 and M9. M8 and M9 carry
power only and run at half the core pitch over the bank rows. In the
abstract every M8 and M9 strap is a shape of the VDD or VSS pin, and M8 and
M9 carry no obstruction. The straps are listed below.

=====  ==========  =========  ==========  ============  ==========
Layer  Direction   Region     Width (um)  Spacing (um)  Pitch (um)
=====  ==========  =========  ==========  ============  ==========
M8     horizontal  core       1.6         1.2           10.8
M8     horizontal  bank rows  1.2         1.0           5.4
M9     vertical    core       1.6         1.2           10.8
M9     vertical    bank rows  1.2         1.0           5.4
=====  ==========  =========  ==========  ============  ==========

The top may cross the block on M8 and M9 only, and with supply only. A top
strap over the block must coincide with a block strap of its own net or
keep the layer's spacing from every block strap. M1 to M7 are obstructed
over the outline.

6.2 IR Drop Assumptions
-----------------------

The static drop of the block was analysed with the assumptions below, which
the top must reproduce for the result to hold.

=======================================  ============================================================
Assumption                               Value
=======================================  ============================================================
``fakeram_256x128`` power                3.0 mW each, active every cycle (16 macros)
``fakeram_256x64`` power                 2.0 mW each, active every cycle (6 macros)
macro power                              60 mW, 1.6 W/mm2 over the bank rows
standard-cell power                      from the workload run
VDD bumps                                50 um pitch, at (25 + 50i, 25 + 50j) um from the origin
VSS bumps                                50 um pitch, at (50 + 50i, 50 + 50j) um from the origin
feed                                     each bump into its own M9 straps under its 16 um pad
limit                                    3% of the supply on each rail (21 mV at 0.70 V)
=======================================  ============================================================

Over the bank rows a 50 um by 50 um bump cell draws about 3.9 mW, which is
5.6 mA on each rail at 0.70 V. The drop is measured from the modelled
bumps. The drop in the die's grid and in the package above the bumps is
outside the block's 3% and belongs to the die's own share, so the top must
budget it separately. The static drop passed the sign-off IR check in
make-signoff-15, at 1.86% on VDD and 1.82% on VSS.

7. Hand-off Views
=================

7.1 Views
---------

``make views`` builds every view from the final database into the build
folder. The table below lists them. Netlists, parasitics and the GDS are
never committed. The committed files carry their generator in the first
line, and the sign-off configuration compares each with the one just built.

===========================  ================================================  =========
File                         Content                                           Committed
===========================  ================================================  =========
``tlbx.gds``                 routed layout with fill                           no
``tlbx.lef``                 abstract: outline, pins, obstructions M1 to M7    yes
``tlbx_SS.lib``              late timing model at SS (0.63 V, 100 C)           yes
``tlbx_SS_early.lib``        early timing model at SS                          yes
``tlbx_FF.lib``              late timing model at FF                           yes
``tlbx_FF_early.lib``        early timing model at FF                          yes
``tlbx.v``                   scan netlist, without taps, fill and decaps       no
``tlbx_SS.spef``             parasitics at SS, estimated if not routed         no
``tlbx_FF.spef``             parasitics at FF, estimated if not routed         no
``tlbx_func.sdc``            functional mode constraints                       no
``tlbx_shift.sdc``           shift mode constraints                            no
``tlbx_scan_chains.txt``     chain description                                 yes
``tlbx_audit.txt``           audit of the netlist against the approved list    yes
``tlbx_model_check.txt``     timing models against flat timing, in ps          yes
===========================  ================================================  =========

Both constraint files are the block's own, copied unchanged. They source
the sign-off tool's port-budget helper, which refers each budget to the
port register nearest the mean clock arrival.

7.2 Abstract
------------

The abstract is read back under a stand-in top, a netlist with one
instance of ``tlbx``, together with the approved Liberty and the SS timing
model. The read-back holds every pin to its planned edge and layer and each
edge to its pin count, the pins and directions to the timing model, the
supply pins to M8 and M9, and M1 to M7 to an obstruction over at least 95%
of the outline. It fails on an abstract with one west pin moved to the
north edge.

7.3 Timing Models
-----------------

Each corner has a late and an early model of the functional mode, written
in an OpenROAD session of its own from the database with its parasitics and
the functional constraints. The constraints leave out the port driving
cells, because the model would otherwise count the driving cell into every
arc. The ``core_clk`` source latency is set to 0, so the models hold the
block's own clock insertion.

OpenROAD's model writer gives the pins, their capacitance and the bus
declarations. It leaves out three things that the top needs: every arc of
a port timed by ``lite_clk``, the early clock-to-output and the derates.
It ties arcs only to a clock defined on a pin of the block, keeps one
clock-to-output table (the latest arrival) per output and edge, and sets
the derates aside while it writes. Every port arc of both models is
therefore rebuilt from flat timing in the same session, with the derates
of the functional constraints (5% on cells and nets, 10% on the SRAM
macros) and without clock uncertainty. The contents are listed below.

==========================================  ==============================================================
Pins                                        Arcs
==========================================  ==============================================================
``core_clk``                                minimum and maximum clock tree path
inputs on ``core_clk`` and ``lite_clk``     setup and hold on the rising ``core_clk`` edge, rise and fall
outputs on ``core_clk`` and ``lite_clk``    clock-to-output on the rising ``core_clk`` edge, by load
tied outputs (161)                          none
``rst_n``                                   recovery as setup, from the model writer, without derates
``rst_lite_n``                              none
``scan_*``                                  none
``VDD``, ``VSS``                            power and ground pins (``pg_pin``)
==========================================  ==============================================================

Every figure counts from the rising edge at the ``core_clk`` pin. A port
of the AXI4-Lite slave counts from the ``core_clk`` edge that makes the
``lite_clk`` edge, which is the edge that ends a cycle in which
``core_lite_phase`` is 1 (section 3). Its ``lite_clk`` source latency, from
the ``core_clk`` pin through the divider, is part of each figure. The top
must time the AXI4-Lite ports as two-cycle paths of ``core_clk`` (setup
multiplier 2 and hold multiplier 1, at the end for the inputs and at the
start for the outputs), because the model cannot show that only every
other edge launches or captures them. The late model's output tables hold
the latest arrival and the early model's the earliest, each at the loads
1.44 fF to 92.16 fF. Setup and hold are the same in both.

The top reads the two models of a corner as its maximum and minimum
library and must propagate ``core_clk``. With an ideal clock, OpenSTA takes
the model's clock tree path out of every clock-to-output arc. The models
carry the block's own derates, so the top must set a derate of 1.0 on the
``tlbx`` instance for cell delays and checks instead of its own. These
settings are shown below for OpenSTA, where ``u_tlbx`` stands for the
instance and the lists of AXI4-Lite pins are left to the top.

.. code-block:: tcl

   read_liberty -max tlbx_SS.lib
   read_liberty -min tlbx_SS_early.lib
   set_propagated_clock [get_clocks core_clk]
   set_timing_derate -early 1.0 -cell_delay -cell_check [get_cells u_tlbx]
   set_timing_derate -late  1.0 -cell_delay -cell_check [get_cells u_tlbx]
   set_multicycle_path 2 -setup -end   -to   $lite_input_pins
   set_multicycle_path 1 -hold  -end   -to   $lite_input_pins
   set_multicycle_path 2 -setup -start -through $lite_output_pins
   set_multicycle_path 1 -hold  -start -through $lite_output_pins

The scan ports carry no arc in the functional models. ``scan_mode`` and
``scan_en`` are held at 0 in functional mode, ``scan_clk`` and
``scan_in`` are not used, and ``scan_out`` is never read, although it
toggles with the last flop of its chain. Shift mode must be timed flat with
the shift constraints. The resets are asynchronous and take the maximum
delay of section 2.2. The minimum clock tree path is the divider flop's
insertion, not that of a port register.

The model check compares sample ports of each interface, six of them on
the AXI4-Lite slave, with flat timing of a separate session that reads the
parasitics file. Outputs are compared at 10 fF, the late model for the
maximum and the early model for the minimum. The tolerance is 2 ps, and
the check fails on a wider difference, on a port without an arc, on a
missing file and on a line it can't read. It failed as required on a late
model whose ``lite_awvalid`` setup was moved by 50 ps.

On a routed database the views session extracts the parasitics, writes
them to the parasitics file and reads that file back, because extraction
fills the database but annotates no net in the timer. The session stops
when more drivers lack parasitics than there are signal nets without wires.
A net read from the parasitics file keeps the reduction made at the load of
its first timing, and ``set_load`` does not renew it, so the file is read
again after each load of the output tables. The clock-stage views take
their placement estimates directly and are not read again.

The run views-dev-1 built the views and ran the model check on the
clock-stage database of the current design, whose parasitics are placement
estimates. It is not a routed database, so its figures stand for no routed
block. All 114 rows agreed within 1.4 ps (PASS). The rows of the AXI4-Lite
ports are listed below, with the worse of rise and fall, in ps.

========================  =====  ========  =======  =======  ========  =======  =======
Port                      Check  SS model  SS flat  SS diff  FF model  FF flat  FF diff
========================  =====  ========  =======  =======  ========  =======  =======
``lite_awvalid``          setup  -295.7    -295.7   0.0      -200.8    -200.8   0.0
``lite_awvalid``          hold   344.5     344.5    0.0      234.7     234.7    0.0
``lite_wdata[0]``         setup  -290.1    -290.0   -0.1     -196.2    -196.2   0.0
``lite_wdata[0]``         hold   334.9     334.9    0.0      231.8     231.8    0.0
``lite_rready``           setup  -249.0    -249.0   0.0      -176.6    -176.6   0.0
``lite_rready``           hold   341.6     341.6    0.0      232.1     232.1    0.0
``lite_arready``          max    822.7     823.2    -0.5     477.2     478.0    -0.8
``lite_arready``          min    553.9     554.3    -0.4     329.3     329.9    -0.6
``lite_rdata[0]``         max    727.0     725.6    +1.4     415.1     414.7    +0.4
``lite_rdata[0]``         min    608.5     607.6    +0.9     359.6     359.3    +0.3
``lite_bvalid``           max    805.3     805.3    0.0      470.4     470.4    0.0
``lite_bvalid``           min    547.2     547.2    0.0      327.3     327.3    0.0
========================  =====  ========  =======  =======  ========  =======  =======

The output differences come from the tables' interpolation at 10 fF. On
this database the flat arrival does not change between 1.44 fF and 10 fF,
so the tables are flat there. The derates move the figures by the amounts
below, which compare the model writer's own figures at SS with the late
model of views-dev-1.

===================  ======================  =============  ==========
Port                 Check                   Model writer   Late model
===================  ======================  =============  ==========
``mmu_rsp0_valid``   setup                   95.9 ps        124.0 ps
``mmu_rsp0_valid``   hold                    196.5 ps       224.7 ps
``axi_awready``      setup                   -28.2 ps       6.1 ps
``mmu_req0_valid``   clock-to-output, 10 fF  811.0 ps       823.4 ps
``xtrig_out``        clock-to-output, 10 fF  977.7 ps       1,002.2 ps
===================  ======================  =============  ==========

In views-dev-2 the SS models were read by OpenSTA under a stand-in top with
one ``tlbx`` instance. With a propagated ``core_clk``, ``mmu_req0_valid``
arrived at 605.3 ps (minimum) and 823.4 ps (maximum), as in the early and
late models. A global late derate of 1.05 raised the maximum to 864.6 ps,
and a derate of 1.0 on the instance brought it back to 823.4 ps. With an
ideal clock the maximum fell to 311.1 ps, which is the late figure less the
512.3 ps clock tree path. The two-cycle settings above moved the setup
check of ``lite_arready`` from the 1,250 ps edge to the 2,500 ps edge and
the latest arrival that ``lite_awvalid`` may have from 1,545.7 ps to
2,795.7 ps, and left both hold checks on the launch edge. In views-dev-1
the abstract read-back passed
with the SS late model, whose supply pins are no longer signal pins.

The views of make-signoff-5's routed database failed the model check in
113 of 114 rows, with models up to 346.9 ps earlier than flat timing at SS
(``xtrig_out`` maximum). The models had been written on ideal wires. A
session with the steps of the views reported 90,686 unannotated drivers
both before and after extraction, and ``mmu_req0_valid`` arrived at
440.7 ps, the model's figure. With the parasitics file read back, the same
path arrived at 733.0 ps, the flat figure. In views-dev-3 (file read back)
every input row agreed, but the outputs still differed by up to 18.5 ps,
because each output table kept the reduction made at 10 fF. At SS
``xtrig_out`` arrived at 841.6 ps with every load from 1.44 fF to 11.52 fF.
Once the parasitics were read again after each load, it arrived at
819.2 ps, 841.6 ps and 845.3 ps at 1.44 fF, 10 fF and 11.52 fF. views-dev-4
reads the file again after each load and passed. Both runs used
make-signoff-5's routed database, on which 234 drivers have no parasitics,
all of them on nets without wires (unused inputs and open macro outputs).
The flat figures were the same in all three runs. With the read-back taken
out of the views session, it stopped on 90,686 drivers without parasitics
against 234 nets without wires. The check's selftest passed on the files of
views-dev-4. The worst difference of each corner is listed below, in ps.

==============  ============  =======  ======================  =======  ========================
Run             Rows outside  SS diff  SS row                  FF diff  FF row
==============  ============  =======  ======================  =======  ========================
make-signoff-5  113           -346.9   ``xtrig_out`` max       -260.2   ``xtrig_out`` max
views-dev-3     33            -18.5    ``axi_awvalid`` max     -14.1    ``xtrig_out`` max
views-dev-4     0             -0.2     ``xtrig_out`` max       +0.1     ``mmu_rsp0_ready`` min
==============  ============  =======  ======================  =======  ========================

7.4 Estimates
-------------

The SRAM macros have a typical timing view only. It stands in at SS and FF
under a 10% derate, so every timing figure that rests on the macros is an
estimate. That covers the sign-off slack and hold on the SRAM pins. The port arcs of the timing models start or end at
port registers, which are flops, so no port arc passes through a macro. The
macros' clock pins load the clock tree with their typical-view capacitance,
however, so the models' clock insertion is an estimate too. The power
figures (124.3 mW on the workload in make-signoff-15) and the idle power
share rest on the same view and are estimates. The IR drop uses the
specification's macro power figures.

8. Open Misses
==============

The block is signed off. In make-signoff-15 the sign-off command passed
every check, and the project's own checks passed: clock insertion and
skew, idle power (12.2% of full load), the scan shift simulation, the
four-state reset simulation, the approved-list audit of every stage and the
abstract's read-back. The core tree's insertion at SS is 0.8 ps inside its
target, so a top that adds load on the clock pin's net must check it again.

9. What Was Run
===============

The views in views/ were built by make-signoff-15 from the files of commit
d7b8626, whose layout make-signoff-14 ran from synthesis to detailed route
at c6f76ae with the same stage inputs. The views are: the abstract with its
read-back (779 pins on their planned edges), the late and early models at
SS and FF with their model check, the audit (no instance outside the list,
SLVT 1.5%) and the chain description. The sign-off command compares the
committed abstract and models with the ones just built, and on that build
it passed 5 of 5.

Top-level timing with the models, a top-level route over the abstract, an
IR analysis with the die's own grid and package and a shift-mode model were
not run.
