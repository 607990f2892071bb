# ============================================================================
# route_repair.tcl
# Reroute of the nets left in detailed-route violations
# ============================================================================

# The detailed route stops at DETAILED_ROUTE_END_ITERATION. Each round here
# takes the wires off every signal net named in the last violation report
# and routes them again around the rest, which stay as they are. A round
# that ends with no fewer violations than it began with is dropped, and the
# best database is written as 5_3_repair.odb.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(REPAIR_INPUT).odb
set block [ord::get_db_block]

proc report_nets {report} {
  if {![file exists $report]} {
    error "route repair: no violation report $report"
  }
  set names [dict create]
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          dict set names [string range $source 4 end] 1
        }
      }
    }
  }
  close $file
  return [list $count [dict keys $names]]
}

set report $::env(REPAIR_REPORT)
lassign [report_nets $report] count names
puts "route repair: $count violations after the detailed route, [llength $names] nets"
set best        $::env(RESULTS_DIR)/$::env(REPAIR_INPUT).odb
set best_count  $count
set best_report $report

# Same router settings as the flow's detailed route
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

for {set round 1} {$round <= $::env(REPAIR_ROUNDS) && $count > 0} {incr round} {
  set rerouted 0
  foreach name $names {
    # The report escapes the brackets of hierarchical names. In top-route-9
    # the name without the escapes was not found (a net under
    # weight_slice\[12\]), so the name is looked up as written first
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "route repair: net $name of $report not found"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }

  set report $::env(REPORTS_DIR)/5_3_repair_drc_$round.rpt
  detailed_route -output_drc $report -droute_end_iter $::env(REPAIR_ITERATIONS) \
    -verbose 1 {*}$arguments
  set before $count
  lassign [report_nets $report] count names
  puts "route repair: round $round rerouted $rerouted nets, $before to $count violations"
  if {$count >= $before} break
  set best $::env(RESULTS_DIR)/5_3_repair_$round.odb
  set best_count $count
  set best_report $report
  write_db $best
}

file copy -force $best $::env(RESULTS_DIR)/5_3_repair.odb
# The kept database's violations, for the buffer ECO stage
file copy -force $best_report $::env(REPORTS_DIR)/5_3_repair_drc.rpt
set summary [open $::env(REPORTS_DIR)/5_3_repair.txt w]
puts $summary "route repair: [file tail $best] kept, $best_count violations"
close $summary
puts "route repair: [file tail $best] kept, $best_count violations"
