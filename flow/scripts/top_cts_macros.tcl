# Memories and slices off the clock while the tree is built

# With the slices on it, the tree builder balanced the slices' insertion
# delay and the top's clock gates on one macro tree, and the top's registers
# spread from 214 to 645 ps at SS. The tree is now built for the top's own
# registers and gates alone. The memories rejoin it after the tree, and the
# slices hang on trunks of their own from the clock port (top_cts_repair.tcl).
set ::memory_clock_pins {}
set ::slice_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    if {[$master getName] eq "cull_slice"} {
      lappend ::slice_clock_pins [list $iterm [$iterm getNet]]
    } else {
      lappend ::memory_clock_pins [list $iterm [$iterm getNet]]
    }
    $iterm disconnect
  }
}
utl::info FLW 971 "[llength $::memory_clock_pins] memory and [llength $::slice_clock_pins] slice clock pins taken off the clock"
