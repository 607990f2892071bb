# ============================================================================
# flow.sdc
# Functional constraints for the flow, with scan_en free
# ============================================================================

# The sign-off modes hold scan_en by case analysis, which leaves its 4,000
# loads unbuffered and the shift paths without hold repair. The flow times
# the functional mode with scan_en free, as an input of the core clock.
source $::env(TOP_FLOW)/../../constraints/dfe_top_func.sdc

unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 600 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0   [get_ports scan_en]

# scan_en is a constant in every sign-off mode (case analysis), so its own
# arrival is never timed there. Its fanout of about 4,000 registers and 16
# tiles missed the core cycle by 290 ps as data, so the flow does not time
# it from the port. It stays free of case analysis, so that the shift paths
# through the scan multiplexers still get hold repair.
set_false_path -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Hold from the axi registers to the core registers
# ----------------------------------------------------------------------------

# The axi registers hang on a chain of delay buffers with short wires, and
# the core registers on the placed trunk, whose long wires the estimate
# reads faster at FF than the extracted route does. In top-route-8 the 24
# axi-to-core endpoints (register bank to LMS weights) that the flow had
# left with its 10 ps hold margin missed by up to 22 ps at FF after the
# route. The flow asks these paths for 30 ps more hold than the sign-off
# modes, which keep the 8 ps uncertainty.
set_clock_uncertainty -hold 38 -from [get_clocks axi] -to [get_clocks core]

# ----------------------------------------------------------------------------
# Neighbours' clock
# ----------------------------------------------------------------------------

# The FEC/PCS neighbour captures decisions on registers at 600 ps of
# insertion, while the budgets count from this block's mean arrival, which
# the tree puts about 120 ps earlier at SS. The flow's hold repair therefore
# pads the decision outputs to the neighbour's edge: the minimum output
# delay is lowered by the difference at SS. At FF the same figure asks for
# more than the neighbour's scaled edge needs, which costs only setup
# margin that these outputs have to spare.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set neighbour_corner [expr {[llength [sta::scenes]] > 1 ? "slow" : ""}]
  set neighbour_offset [expr {600.0 - [mean_clock_arrival core $neighbour_corner]}]
  if {$neighbour_offset > 0} {
    set_output_delay {*}$core_outside -min [expr {-$neighbour_offset}] [get_ports {decision_data[*] decision_valid}]
  }
  puts [format "flow.sdc: decision outputs held to the neighbour's edge, %.1f ps after the mean arrival" $neighbour_offset]
}
