# ============================================================================
# synth.tcl  Yosys synthesis of tlbx onto the approved cells
# ============================================================================

yosys -import

set top     $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# ---- Read ------------------------------------------------------------------

# The sources are read again instead of the canonical RTLIL. Its opt_clean
# -purge keeps a single alias of each register, chosen by name order, and so
# drops RTL names such as the queue of tlbx_req_arb, which a local of an
# unnamed block aliases. A plain opt_clean keeps every alias of a register
# and leaves the register's own wire on its output.
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_design_sources
hierarchy -check -top $top
opt_clean

# ---- Register names in the flat RTL ------------------------------------------

# Q bits of each register cell, and the wire that each alias is tied to
proc register_bits {text} {
  set bits    [dict create]
  set aliases [dict create]
  foreach line [split $text \n] {
    switch -glob -- $line {
      {  cell *} {
        set cell [lindex [regexp -all -inline {\S+} $line] 2]
      }
      {    connect \\Q *} {
        set words [lrange [regexp -all -inline {\S+} $line] 2 end]
        dict set bits $cell [lsearch -all -inline -not -regexp $words {^[{}]$}]
      }
      {  connect *} {
        dict set aliases {*}[lrange [regexp -all -inline {\S+} $line] 1 2]
      }
    }
  }
  list $bits $aliases
}

# A register bit takes the name of the wire that opt_clean -purge leaves on
# its output once the RTL is flattened and split into bits. Of its aliases a
# top-level output port wins, otherwise the first name in order, which can be
# a wire of the top or of another unit. The flops are matched at the end by
# the names that rename -wire gives them inside their units, which are this
# flat design's register wires or their aliases. Both copies come from the
# same flat design, so their register cells and bit order agree.
design -save rtl
flatten
splitnets
opt_clean
design -save flat
splitnets -ports
lassign [register_bits [tee -q -s result.string dump $top]] unit_bits unit_aliases

design -load flat
opt_clean -purge
splitnets -ports
lassign [register_bits [tee -q -s result.string dump $top/t:\$*dff*]] flat_bits
design -load rtl

set register_names [dict create]
dict for {cell bits} $unit_bits {
  if {![dict exists $flat_bits $cell]} {
    continue
  }
  foreach unit_name $bits flat_name [dict get $flat_bits $cell] {
    if {[string match {\\*} $flat_name]} {
      dict set register_names $unit_name [string range $flat_name 1 end]
    }
  }
}
dict for {alias wire} $unit_aliases {
  if {[dict exists $register_names $wire]} {
    dict set register_names $alias [dict get $register_names $wire]
  }
}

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

# ---- Coarse synthesis --------------------------------------------------------

# The synth script is run step by step with -keepdc wherever it applies, so
# that every RTL register stays a flop of its own for the register-by-register
# comparison with the RTL. Without it a register whose D input is constant is
# replaced by that constant although its initial value is undefined, and equal
# registers are merged. fsm is left out so that state registers keep the RTL
# encoding and their RTL names.
hierarchy -check -top $top
yosys proc
check
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -hier -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -hier -keepdc
memory -nomap
opt_clean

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

opt -fast -full -hier -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -hier -keepdc

# ---- Leaf clock gates --------------------------------------------------------

# clockgate works on whole modules, so registers that must stay ungated lose
# their enable to a multiplexer first: those behind a root gate, and those
# whose synchronous reset overrides the enable, which a gated clock would lose.
dffunmap -ce-only t:\$_SDFFE_* a:root_gated %u

# The test enable is tied low here and joined to scan_en once the top is flat.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# ---- Registers ---------------------------------------------------------------

# Each flop is named after the wire it drives in its unit, with its cell type
# appended. The name is replaced by the register's flat RTL name once the top
# is flat.
splitnets
yosys rename -wire t:*DFF*

# The first flavour in SYNTH_VT gives the registers, all of them the logic.
set register_vt    [lindex $::env(SYNTH_VT) 0]
set sequential_lib [lsearch -inline -all $::env(LIB_FILES) *SEQ_${register_vt}_*]
dfflibmap -liberty $sequential_lib -dont_use DFFHQx4_* -dont_use SDF*
opt -keepdc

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

# ---- Register names ----------------------------------------------------------

# Layout keeps instance names but not net names, so every flop takes the name
# of its register in the flat RTL. A net of that name is renamed first, since
# an instance and a net must not share a name in Verilog. A port cannot give
# way, so a flop whose register is an output port, or a bit of one, keeps its
# unit name. A flop named like a port bit would also let the extracted SPEF's
# name map take the port net's nodes for the flop's pins. Every flop left with
# its unit name is listed in synth_register_names.txt.
yosys cd $top
set ports [dict create]
foreach port [split [string trim [tee -q -s result.string select -list x:*]] \n] {
  dict set ports [string range $port [string length $top/] end] 1
}
set nets [dict create]
foreach net [split [string trim [tee -q -s result.string select -list w:*]] \n] {
  dict set nets [string range $net [string length $top/] end] 1
}

set names_report [open $reports/synth_register_names.txt w]
set renamed 0
foreach flop [split [string trim [tee -q -s result.string select -list t:DFF* a:keep %d]] \n] {
  set flop [string range $flop [string length $top/] end]
  regsub {\$_[A-Z]+_[A-Z0-9]+_$} $flop {} unit_name
  if {![dict exists $register_names \\$unit_name]} {
    puts $names_report [format "%-64s %s" $flop "no named wire in its unit"]
    continue
  }
  set name [dict get $register_names \\$unit_name]
  regsub {\[[0-9]+\]$} $name {} port_name
  if {[dict exists $ports $name] || [dict exists $ports $port_name]} {
    puts $names_report [format "%-64s %s" $flop "register is the output port $name"]
    continue
  }
  if {[dict exists $nets $name]} {
    set net ${name}_q
    while {[dict exists $nets $net]} {
      append net _q
    }
    yosys rename $name $net
    dict set nets $net 1
  }
  yosys rename $flop $name
  incr renamed
}
close $names_report
puts "synth: $renamed flops named after their registers"

# Leaf gates get their test enable from the scan_en port.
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
