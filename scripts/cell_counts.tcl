# Cell counts of a database by kind, for the size figures of the README
#   openroad -no_init -no_splash -exit scripts/cell_counts.tcl  (CELL_COUNT_ODB=file.odb)
# Placed cells are standard cells other than fill, decap and taps; hold and
# clock buffers are counted with them and also on their own (by the names
# that the flow gives them).
read_db $::env(CELL_COUNT_ODB)
set counts [dict create placed 0 fill 0 tap 0 macro 0 hold 0 clock 0 split 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[string match {FILL*} [$inst getName]] || [string match {FILL*} $name] || [string match {DECAP*} $name]} {
    # The row fill also uses the three-site tap cell as a filler
    dict incr counts fill
  } elseif {[string match {TAPCELL*} $name]} {
    dict incr counts tap
  } else {
    dict incr counts placed
    set inst_name [$inst getName]
    if {[string match {hold*} $inst_name]} {
      dict incr counts hold
    }
    if {[string match {clkbuf*} $inst_name] || [string match {clkload*} $inst_name]} {
      dict incr counts clock
    }
    if {[string match {*_split_*} $inst_name]} {
      dict incr counts split
    }
  }
}
dict for {kind count} $counts {
  puts "cells $kind $count"
}
