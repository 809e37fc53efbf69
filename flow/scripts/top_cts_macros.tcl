# Memories off the clock while the tree is built

# The tree builder would give the twelve memories a macro tree of their own,
# clocked well apart from the registers. They go back on the register tree
# after it. The slices stay on the tree, which balances them by the insertion
# delay that their timing views give.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "cull_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend ::memory_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
utl::info FLW 971 "[llength $::memory_clock_pins] memory clock pins taken off the clock"
