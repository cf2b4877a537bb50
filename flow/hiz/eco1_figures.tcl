# FIGURES
# Setup in function with the scan enable held low at SS, hold with it free at
# FF, so that the shift paths count too. Every worst slack is read after all
# arrivals are invalidated, as in the post-route ECO stage.
set standard_types {CORE CORE_TIEHIGH CORE_TIELOW}
set typical [sta::find_scene TT]

proc figures {} {
  set_case_analysis 0 [get_ports scan_en]
  sta::arrivals_invalid
  set setup [worst_slack -max -corner SS]
  unset_case_analysis [get_ports scan_en]
  sta::arrivals_invalid
  set hold [worst_slack -min -corner FF]
  set cells 0
  set leakage 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] in $::standard_types} {
      incr cells
      set power [sta::instance_power [sta::find_instance [$inst getName]] $::typical]
      set leakage [expr {$leakage + [lindex $power 2]}]
    }
  }
  return [dict create setup [format %.2f $setup] hold [format %.2f $hold] cells $cells \
    leakage_uw [format %.3f [expr {$leakage * 1e6}]] \
    slew_violations [sta::max_slew_violation_count] capacitance_violations [sta::max_capacitance_violation_count]]
}
