# ============================================================================
# synth.tcl  Yosys synthesis of tlbx onto the approved cells
# ============================================================================

yosys -import

set top     $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# ---- Read ------------------------------------------------------------------

read_rtlil $results/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

# Kit cells placed by hand in the RTL (root gates, synchronizers, clock muxes
# and the divided-clock buffer) pass through synthesis unchanged.
setattr -set keep 1 t:*_ASAP7_75t_*
tee -q -o $reports/synth_kit_cells.txt select -list t:*_ASAP7_75t_*

# ---- Units -------------------------------------------------------------------

# Names from the elaborator hold brackets, which select reads as a character
# class, so each bracket becomes a single-character wildcard.
proc pattern {name} {
  string map {[ ? ] ?} [string trim $name]
}

# Every module instantiated in the top stays a unit until mapping is done, so
# the cell count can be read per unit. The clock unit is dissolved into the
# top, which then holds the root gates that the next section looks for.
foreach module [tee -q -s result.string select -list-mod $top/t:* %M A:liberty_cell %d] {
  if {![string match tlbx_clocks* $module]} {
    setattr -mod -set keep_hierarchy 1 [pattern $module]
  }
}

# State registers keep their RTL encoding, which keeps their RTL names.
synth -top $top -flatten -hieropt -nofsm -run :fine -noabc

# ---- Clocks behind a root gate ----------------------------------------------

# A register sees at most one clock gate. Each unit clock input that a root
# gate drives has its registers marked and left out of the leaf gating.
set gated_report [open $reports/synth_root_gated.txt w]
foreach instance [tee -q -s result.string select -list $top/t:tlbx_*] {
  set instance [lindex [split $instance /] 1]
  set module [pattern [tee -q -s result.string select -list-mod $top/[pattern $instance] %M]]
  foreach port [tee -q -s result.string select -list $module/i:*] {
    set port [lindex [split $port /] 1]
    set gates [tee -q -s result.string select -list \
      $top/[pattern $instance] %x:+\[$port\] $top/w:* %i %ci:+\[GCLK\] $top/t:ICG* %i]
    if {[llength $gates] == 0} continue
    set registers "$module/w:$port %co:+\[CLK\] $module/t:\$*dff* %i"
    setattr -set root_gated 1 {*}$registers
    puts $gated_report [format "%-32s %-6s %6d" $instance $port \
      [llength [tee -q -s result.string select -list {*}$registers]]]
  }
}
close $gated_report

# ---- Fine mapping ------------------------------------------------------------

synth -top $top -hieropt -run fine:check -noabc

# ---- Leaf clock gates --------------------------------------------------------

# clockgate works on whole modules, so registers that must stay ungated lose
# their enable to a multiplexer first: those behind a root gate, and those
# whose synchronous reset overrides the enable, which a gated clock would lose.
dffunmap -ce-only t:\$_SDFFE_* a:root_gated %u

# The test enable is tied low here and joined to scan_en once the top is flat.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# ---- Registers ---------------------------------------------------------------

# Registers keep the name of the wire they drive, which keeps equivalence
# points matched to the RTL.
splitnets
yosys rename -wire t:*DFF*

# The first flavour in SYNTH_VT gives the registers, all of them the logic.
set register_vt    [lindex $::env(SYNTH_VT) 0]
set sequential_lib [lsearch -inline -all $::env(LIB_FILES) *SEQ_${register_vt}_*]
dfflibmap -liberty $sequential_lib -dont_use DFFHQx4_* -dont_use SDF*
opt

# ---- Logic mapping -----------------------------------------------------------

setundef -zero

set constraints $::env(OBJECTS_DIR)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_IN_FF)"
close $handle

set logic_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach lib [lsearch -inline -all $::env(LIB_FILES) *_${vt}_*] {
    if {![string match *SEQ_* $lib]} {
      lappend logic_libs -liberty $lib
    }
  }
}
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$logic_libs \
  -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)
opt_clean -purge

# ---- Count per unit ----------------------------------------------------------

set stat_libs {}
foreach lib $::env(LIB_FILES) { lappend stat_libs -liberty $lib }
tee -q -o $reports/synth_stat_units.txt stat {*}$stat_libs -top $top

# ---- Flatten -----------------------------------------------------------------

setattr -mod -unset keep_hierarchy A:keep_hierarchy
flatten
opt_clean -purge
splitnets

# Leaf gates get their test enable from the scan_en port.
yosys cd $top
foreach gate [split [string trim [tee -q -s result.string select -list t:ICG* a:keep %d]] \n] {
  connect -port [string range $gate [string length $top/] end] SE scan_en
}
yosys cd

hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ---- Reports and netlist -----------------------------------------------------

tee -q -o $reports/synth_check.txt check
tee -q -o $reports/synth_stat.txt stat {*}$stat_libs
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $results/1_2_yosys.v
