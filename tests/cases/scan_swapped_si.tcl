# ============================================================================
# scan_swapped_si.tcl  Bad input: scan inputs of two chains swapped
# ============================================================================

# The tenth flops of chains 0 and 1 trade their SI nets, so each chain
# shifts the other's data from there on.
set handle [open $::env(SCAN_CHAINS)]
set swapped [list]
foreach line [split [read $handle] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lrange $fields 0 2] in {{0 10 flop} {1 10 flop}}} {
    lappend swapped [[$block findInst [lindex $fields end]] findITerm SI]
  }
}
close $handle

lassign $swapped first second
set first_net  [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "swapped SI of [[$first getInst] getName] and [[$second getInst] getName]"
