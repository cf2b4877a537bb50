# REPEATABLE NET ORDER
# Yosys's splitnets keys the wires that it splits by their heap address, so
# the new one-bit wires come out in a different order in every run. That
# order reaches insbuf, which then gives its alias buffers other instance
# names, and the stages after global route repair give other figures. The
# design is sorted by name right after the split to avoid this. The procedure
# must exist before the ORFS script imports the Yosys commands, because the
# import skips a name already taken.
proc splitnets {args} {
  yosys splitnets {*}$args
  yosys write_rtlil -sort /dev/null
  set ::splitnets_sorted 1
}

# ORFS SYNTHESIS
source $::env(SCRIPTS_DIR)/synth.tcl

# A netlist written without the sort must not reach the floorplan.
if {![info exists ::splitnets_sorted]} {
  error "synth: splitnets ran without the sort by name, so the netlist is not repeatable"
}
