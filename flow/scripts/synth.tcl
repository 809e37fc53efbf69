# Synthesis with inferred clock gates

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set synth_args [concat $::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

# SYNTH_DONT_USE_CELLS holds back cells from mapping only, so that timing
# repair may still choose them later.
set synth_dont_use_args $lib_dont_use_args
foreach pattern [env_var_or_empty SYNTH_DONT_USE_CELLS] {
  lappend synth_dont_use_args -dont_use $pattern
}

# Register arrays
# With SYNTH_MAP_ARRAYS every array is mapped to one register per word before
# generic synthesis. The memory passes would otherwise widen small arrays
# (opt_mem_widen put banks 0 to 3 of the top's back_data into back_data[0]),
# and the rtl check pairs flops named after a wide word with the wrong words.
if { [env_var_equals SYNTH_MAP_ARRAYS 1] } {
  yosys proc
  memory_collect
  memory_map
}

# Generic synthesis
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# Clock gates
# Registers that share an enable get one gate in place of their hold muxes.
# clockgate ties the test enable low, so each new gate is moved onto the test
# mode port, which opens every gate in scan test.
set gates_before [split [string trim [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL)]] "\n"]
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN)
set gates_after [split [string trim [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL)]] "\n"]

yosys cd $::env(DESIGN_NAME)
set inferred 0
foreach gate $gates_after {
  if { $gate in $gates_before } {
    continue
  }
  connect -port [lindex [split $gate /] end] SE $::env(TEST_ENABLE_PORT)
  incr inferred
}
yosys cd
puts "Inferred clock gates: $inferred of [llength $gates_after]"

# Flip-flops and logic
dfflibmap {*}$lib_args {*}$synth_dont_use_args
opt
setundef -zero
abc {*}$abc_args {*}$synth_dont_use_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
