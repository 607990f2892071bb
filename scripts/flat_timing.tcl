# ============================================================================
# flat_timing.tcl
# Flat timing and clock insertion across tile and top
# ============================================================================

proc fail {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc elapsed {start} {
  return [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Netlists, parasitics and constraints. FLAT_TOP_SPEF = none times the top
# nets without wires: that run is an estimate and never passes.
set tile_netlist [setting FLAT_TILE_NETLIST ""]
set tile_spef    [setting FLAT_TILE_SPEF ""]
set top_netlist  [setting FLAT_TOP_NETLIST ""]
set top_spef     [setting FLAT_TOP_SPEF ""]
set tile_count   [setting FLAT_TILES 16]
set corners      [setting FLAT_CORNERS "SS FF"]
set work         [setting FLAT_WORK ""]
set timeout      [setting FLAT_TIMEOUT 3600]
set report_only  [setting FLAT_REPORT_ONLY 0]
set flow_home    [setting FLOW_HOME /opt/orfs/flow]
set lib_dir      [setting FLAT_LIB_DIR $flow_home/platforms/asap7/lib/NLDM]
set alone        [expr {$top_netlist eq ""}]
set estimate     [expr {!$alone && $top_spef eq "none"}]
if {$alone} {
  set design dfe_tile
  set sdc_file [setting FLAT_SDC constraints/dfe_tile_func.sdc]
  set macro_libs [setting FLAT_MACRO_LIBS ""]
} else {
  set design dfe_top
  set sdc_file [setting FLAT_SDC constraints/dfe_top_func.sdc]
  set macro_libs [setting FLAT_MACRO_LIBS "$lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib"]
}

# Limits of the specification, sections 8.1 and 10, in ps
set insertion_max 600.0
set skew_max      100.0

# Port groups of the top timed against the neighbours' registers
set port_groups {
  samples   {input  {sample_data[*]}}
  decisions {output {decision_data[*] decision_valid}}
}

# Clock insertion of the neighbours' registers, in ps. Both neighbours
# balance to the cap at SS (the specification, section 8.2). Without
# FLAT_OUTSIDE_FF the FF figure is scaled from our own port registers below.
set outside_ss [setting FLAT_OUTSIDE_SS 600.0]
set outside_ff [setting FLAT_OUTSIDE_FF ""]

# ============================================================================
# One corner in one sta session
# ============================================================================

proc emit {args} {
  puts "FLAT [join $args { }]"
}

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# Drivers that no SPEF reached, fully or in part, without outputs that
# drive nothing (the clock tree's dummy loads)
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set found [dict create full {} partial {}]
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section full
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin in {"" NULL}} {
        error "unannotated driver $name not found"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} {
        continue
      }
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]]} {
        dict lappend found $section $name
      }
    } elseif {[string trim $line] ne ""} {
      error "unparsed annotation line: $line"
    }
  }
  return $found
}

proc worst_paths {corner check side count work} {
  set file $work/$corner.$check.rpt
  report_checks -path_delay $side -group_path_count $count -format end -digits 2 > $file
  report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout} -digits 2 >> $file
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] {
    emit path $corner $check [ps [$end slack]] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
  }
}

proc run_corner {corner} {
  global tile_netlist tile_spef top_netlist top_spef tile_count work lib_dir
  global macro_libs alone estimate design sdc_file
  set start [clock milliseconds]
  sta::set_thread_count 1
  suppress_msg 1212

  # Libraries of the corner, every Vt
  if {$corner ni {SS FF}} {
    error "corner $corner is not SS or FF"
  }
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
      set library $lib_dir/asap7sc7p5t_$name
      if {![file readable $library]} {
        error "no library $library"
      }
      read_liberty $library
    }
  }
  foreach library $macro_libs {
    if {![file readable $library]} {
      error "no macro library $library"
    }
    read_liberty $library
  }

  # Netlists, the tile as a module of the top
  read_verilog $tile_netlist
  if {!$alone} {
    read_verilog $top_netlist
  }
  if {![link_design $design]} {
    error "link_design $design failed"
  }
  # A cell without a timing model and without pins is a tap or fill cell
  set black_boxes {}
  set physical 0
  set leaves 0
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    incr leaves
    if {[get_property $cell liberty_cell] in {"" NULL}} {
      if {[llength [get_pins -quiet -of_objects $cell]]} {
        lappend black_boxes "[get_full_name $cell] ([get_property $cell ref_name])"
      } else {
        incr physical
      }
    }
  }
  if {[llength $black_boxes]} {
    error "[llength $black_boxes] cells have no timing model: [lrange $black_boxes 0 4]"
  }

  # Parasitics: the top's own, then the tile's once per copy
  set tiles {}
  if {$alone} {
    read_spef $tile_spef
  } else {
    foreach cell [get_cells -hierarchical *] {
      if {[get_property $cell ref_name] eq "dfe_tile"} {
        lappend tiles [get_full_name $cell]
      }
    }
    if {[llength $tiles] != $tile_count} {
      error "[llength $tiles] dfe_tile instances in $design, $tile_count expected"
    }
    if {!$estimate} {
      read_spef $top_spef
    }
    foreach tile $tiles {
      read_spef -path $tile $tile_spef
    }
  }
  emit design $corner $design $leaves $physical [llength $tiles] [elapsed $start]

  # Every driver inside a tile must be annotated. Top drivers may lack
  # parasitics only in an estimate, and their nets into the tiles are then
  # partly annotated.
  set unannotated [unannotated_drivers]
  set counts {}
  foreach section {full partial} {
    set inside {}
    foreach name [dict get $unannotated $section] {
      if {$alone} {
        lappend inside $name
        continue
      }
      foreach tile $tiles {
        if {[string first "$tile/" $name] == 0} {
          lappend inside $name
          break
        }
      }
    }
    lappend counts [llength [dict get $unannotated $section]] [llength $inside]
    set examples($section) [lrange [concat $inside [dict get $unannotated $section]] 0 2]
  }
  emit annotation $corner {*}$counts [join [concat $examples(full) $examples(partial)] ,]

  # Constraints with the tree built, so the SDC's port delays count from
  # the propagated mean arrival
  set ::clock_tree_built 1
  source $sdc_file
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }

  puts "flat_timing: constraints read at [elapsed $start] s"

  # Slack
  foreach {check side} {setup max hold min} {
    emit slack $corner $check [ps [sta::worst_slack_cmd $side]] [ps [sta::total_negative_slack_cmd $side]] \
      [sta::endpoint_violation_count $side]
    worst_paths $corner $check $side 20 $work
    puts "flat_timing: $check timed at [elapsed $start] s"
  }

  # Clock insertion at every register clock pin, tile registers included.
  # The latency of a pin is its late arrival less the source latency, with
  # the 5% late derate, and the skew is the spread of those latencies. Clock
  # gates are not sinks of the tree. The SRAMs hold no flop and are clocked
  # ahead of the registers on purpose, so their clock pins are counted apart
  # and left out of insertion and skew.
  set source_late  [dict create]
  set source_early [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [get_property $clock sources] {
      dict set source_late  $name [get_property $pin arrival_max_rise]
      dict set source_early $name [get_property $pin arrival_min_rise]
    }
  }
  set figures [dict create]
  set unclocked {}
  set memories {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[regexp {^ICG} $cell]} {
      continue
    }
    set clocks [get_property $pin clocks]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $late] || ![string is double -strict $early]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set name [get_name [lindex $clocks 0]]
    set late  [expr {$late - [dict get $source_late $name]}]
    set early [expr {$early - [dict get $source_early $name]}]
    set middle $late
    set full [get_full_name $pin]
    if {[string match fakeram_* $cell]} {
      lappend memories [format "%s=%.2f" $full $late]
      continue
    }
    set part [expr {$alone ? "tile" : "top"}]
    foreach tile $tiles {
      if {[string first "$tile/" $full] == 0} {
        set part tile
        break
      }
    }
    foreach key [list [list $name all] [list $name $part]] {
      if {![dict exists $figures $key]} {
        dict set figures $key [list 0 0.0 $middle $full $middle $full $early $late]
      }
      lassign [dict get $figures $key] count sum low low_pin high high_pin earliest latest
      incr count
      set sum [expr {$sum + $middle}]
      if {$middle < $low} {
        set low $middle
        set low_pin $full
      }
      if {$middle > $high} {
        set high $middle
        set high_pin $full
      }
      dict set figures $key [list $count $sum $low $low_pin $high $high_pin [expr {min($earliest, $early)}] [expr {max($latest, $late)}]]
    }
  }
  emit unclocked $corner [llength $unclocked] [join [lrange $unclocked 0 2] ,]
  emit memories $corner [llength $memories] [join $memories ,]
  dict for {key values} $figures {
    lassign $key name part
    lassign $values count sum low low_pin high high_pin earliest latest
    emit clock $corner $name $part $count [format "%.2f %.2f %.2f %.2f %.2f %.2f" [expr {$sum / $count}] $low $high \
      [expr {$high - $low}] $earliest $latest] $low_pin $high_pin
  }
  if {!$alone} {
    port_timing $corner $source_late $source_early
  }
  emit end $corner [elapsed $start]
}

# The sign-off counts the port budgets from the mean clock arrival at our
# own port registers, while the neighbours' registers sit at their own
# insertion. Each port group is therefore timed again against a virtual
# clock of the group's clock period, with the neighbours' insertion as its
# ideal latency and the SDC's own port delays and uncertainty, which are
# read back from the session. An ideal latency takes no derate.
proc port_timing {corner source_late source_early} {
  global port_groups work
  set outside [setting FLAT_OUTSIDE ""]
  if {![string is double -strict $outside] || $outside < 0} {
    error "FLAT_OUTSIDE is '$outside', not a time in ps"
  }

  # Ports of each group
  set member [dict create]
  foreach {group spec} $port_groups {
    lassign $spec direction patterns
    set ports($group) {}
    foreach pattern $patterns {
      set matched [get_ports -quiet $pattern]
      if {![llength $matched]} {
        error "port pattern $pattern of $group matches nothing"
      }
      foreach port $matched {
        if {[get_property $port direction] ne $direction} {
          error "[get_full_name $port] of $group is not an $direction"
        }
        lappend ports($group) $port
        dict set member [get_full_name $port] $group
      }
    }
  }

  # Port delays and uncertainty as the session holds them
  set written $work/$corner.constraints.sdc
  write_sdc -no_timestamp $written
  set handle [open $written]
  set lines [split [read $handle] \n]
  close $handle
  set delays [dict create]
  set uncertainty [dict create]
  foreach line $lines {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\](.*) \[get_ports \{([^\}]+)\}\]$} $line -> direction value clock options port]} {
      if {![dict exists $member $port]} {
        continue
      }
      set flags [regexp -all -inline -- {-[a-z_]+} $options]
      foreach flag $flags {
        if {$flag ni {-min -max -rise -fall -add_delay -reference_pin}} {
          error "port delay with $flag not handled: $line"
        }
      }
      set sides [lsearch -all -inline -regexp $flags {^-(min|max)$}]
      if {![llength $sides]} {
        set sides {-min -max}
      }
      set group [dict get $member $port]
      foreach side $sides {
        dict set delays $group [string range $side 1 end] $value 1
      }
      dict set delays $group clock $clock 1
      dict set delays $group direction $direction 1
      dict set delays $group port $port 1
    } elseif {[regexp {^set_clock_uncertainty(?: -(setup|hold))? (\S+) (.+)$} $line -> check value clocks]} {
      set checks [expr {$check eq "" ? {setup hold} : $check}]
      foreach clock [string map {\[get_clocks "" \{ "" \} "" \] ""} $clocks] {
        foreach check $checks {
          dict set uncertainty $clock $check $value
        }
      }
    }
  }

  # One clock, one delay each way and the right direction for every group
  set registers [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name [$pin instance]] $pin
  }
  foreach {group spec} $port_groups {
    lassign $spec direction patterns
    if {![dict exists $delays $group]} {
      error "the SDC gives $group no port delay"
    }
    set held [dict get $delays $group]
    foreach key {port clock direction max min} {
      if {![dict exists $held $key]} {
        error "the SDC gives $group no $key delay"
      }
      set values($key) [dict keys [dict get $held $key]]
    }
    if {[llength $values(port)] != [llength $ports($group)]} {
      error "the SDC gives [llength $values(port)] of the [llength $ports($group)] $group ports a delay"
    }
    foreach key {clock direction max min} {
      if {[llength $values($key)] != 1} {
        error "the SDC gives $group more than one $key: $values($key)"
      }
    }
    if {$values(direction) ne $direction} {
      error "the SDC gives $group an $values(direction) delay"
    }
    set clock_name $values(clock)
    if {![dict exists $uncertainty $clock_name setup] || ![dict exists $uncertainty $clock_name hold]} {
      error "the SDC gives $clock_name no setup and hold uncertainty"
    }

    # Port registers, found from the ports. The arrival of each is midway
    # between its early and late arrival, as the budgets count it.
    set found [dict create]
    foreach port $ports($group) {
      if {$direction eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat]
      } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
      }
      if {![llength $ends]} {
        error "[get_full_name $port] reaches no register"
      }
      foreach end $ends {
        set cell [get_full_name [$end instance]]
        if {![dict exists $registers $cell] || [string match fakeram_* [get_property [$end instance] ref_name]]} {
          error "[get_full_name $port] reaches [get_full_name $end], which is no port register"
        }
        dict set found $cell [dict get $registers $cell]
      }
    }
    set arrivals {}
    dict for {cell pin} $found {
      set clocks [get_property $pin clocks]
      set late  [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock_name \
          || ![string is double -strict $late] || ![string is double -strict $early]} {
        error "port register $cell of $group is not clocked by $clock_name alone"
      }
      lappend arrivals [expr {($late - [dict get $source_late $clock_name] + $early - [dict get $source_early $clock_name]) / 2}]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    emit ports $corner $group $clock_name [llength $ports($group)] [llength $arrivals] $direction $values(max) $values(min) \
      [format "%.2f %.2f %.2f" [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]

    # Virtual clock of the neighbour. The period is written with every
    # digit, since clocks a rounding apart would be timed as unrelated.
    set reference [get_clocks $clock_name]
    if {[lindex [$reference waveform] 0] != 0} {
      error "$clock_name does not rise at 0"
    }
    set virtual outside_$group
    create_clock -name $virtual -period [format %.12f [sta::time_sta_ui [$reference period]]]
    if {[[get_clocks $virtual] period] != [$reference period]} {
      error "$virtual has not the period of $clock_name"
    }
    set_clock_latency $outside [get_clocks $virtual]
    set_clock_uncertainty -setup [dict get $uncertainty $clock_name setup] [get_clocks $virtual]
    set_clock_uncertainty -hold  [dict get $uncertainty $clock_name hold]  [get_clocks $virtual]
    if {$direction eq "input"} {
      set_input_delay -clock $virtual -add_delay -max $values(max) $ports($group)
      set_input_delay -clock $virtual -add_delay -min $values(min) $ports($group)
    } else {
      set_output_delay -clock $virtual -add_delay -max $values(max) $ports($group)
      set_output_delay -clock $virtual -add_delay -min $values(min) $ports($group)
    }
  }

  # Setup is a check at SS only, hold at both corners
  set checks [expr {$corner eq "SS" ? {setup max hold min} : {hold min}}]
  set file $work/$corner.ports.rpt
  close [open $file w]
  foreach {group spec} $port_groups {
    set direction [lindex $spec 0]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set virtual [get_clocks outside_$group]
    foreach {check path_delay} $checks {
      set ends [sta::find_timing_paths $side $virtual -path_delay $path_delay -group_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        error "no $check path of $group against the outside registers"
      }
      set end [lindex $ends 0]
      emit portcheck $corner $group $check $outside [ps [$end slack]] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
      set handle [open $file a]
      puts $handle "$group $check at $corner against the outside registers at $outside ps (ideal latency of $virtual).\
        The check moves this slack to the corner's own figure for those registers, which the summary prints."
      close $handle
      report_checks $side $virtual -path_delay $path_delay -format full_clock_expanded -digits 2 >> $file
    }
  }
}

if {[info exists ::env(FLAT_CORNER)]} {
  fconfigure stdout -buffering line
  if {[catch {run_corner $::env(FLAT_CORNER)} message]} {
    puts "FLAT error $::env(FLAT_CORNER) [string map {\n { }} $message]"
    exit 1
  }
  exit 0
}

# ============================================================================
# Inputs
# ============================================================================

foreach tool {sta timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "tool $tool not found"
  }
}
if {$tile_netlist eq "" || $tile_spef eq "" || $work eq ""} {
  fail "FLAT_TILE_NETLIST, FLAT_TILE_SPEF and FLAT_WORK must be given"
}
if {!$alone && $top_spef eq ""} {
  fail "FLAT_TOP_SPEF must be given with FLAT_TOP_NETLIST (none for an estimate without the top's wires)"
}
set inputs [list $tile_netlist $tile_spef $sdc_file {*}$macro_libs]
if {!$alone} {
  lappend inputs $top_netlist
  if {!$estimate} {
    lappend inputs $top_spef
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {$report_only ni {0 1}} {
  fail "FLAT_REPORT_ONLY is $report_only, not 0 or 1"
}
if {![llength $corners] || [llength [lsearch -all -inline -not -regexp $corners {^(SS|FF)$}]]} {
  fail "FLAT_CORNERS is '$corners', a list of SS and FF"
}
if {![string is double -strict $outside_ss] || $outside_ss < 0} {
  fail "FLAT_OUTSIDE_SS is '$outside_ss', not a time in ps"
}
if {$outside_ff ne "" && (![string is double -strict $outside_ff] || $outside_ff < 0)} {
  fail "FLAT_OUTSIDE_FF is '$outside_ff', not a time in ps"
}
if {!$alone && "FF" in $corners && "SS" ni $corners && $outside_ff eq ""} {
  puts "flat_timing: without an SS session or FLAT_OUTSIDE_FF the ports' FF figure cannot be formed, so this run fails"
}
file mkdir $work
set work [file normalize $work]
set env(FLAT_TILE_NETLIST) [file normalize $tile_netlist]
set env(FLAT_TILE_SPEF)    [file normalize $tile_spef]
set env(FLAT_SDC)          [file normalize $sdc_file]
set env(FLAT_WORK)         $work
set env(FLAT_MACRO_LIBS)   $macro_libs
if {!$alone} {
  set env(FLAT_TOP_NETLIST) [file normalize $top_netlist]
  if {!$estimate} {
    set env(FLAT_TOP_SPEF) [file normalize $top_spef]
  }
}
if {$estimate} {
  puts "flat_timing: ESTIMATE: no SPEF of the top, so top nets have pin loads only and no wire;"
  puts "flat_timing: ESTIMATE: slack and insertion below leave the top's wires out and can never pass"
}

# ============================================================================
# Sessions, one a corner, run side by side
# ============================================================================

set total_start [clock milliseconds]
set script [file normalize [info script]]
set sessions {}
foreach corner $corners {
  set env(FLAT_CORNER) $corner
  set env(FLAT_OUTSIDE) [expr {$corner eq "FF" && $outside_ff ne "" ? $outside_ff : $outside_ss}]
  set log $work/$corner.log
  set command "timeout $timeout sta -no_splash -threads 1 -exit $script > $log 2>&1; echo \$?"
  set channel [open |[list sh -c $command] r]
  lappend sessions $corner $channel $log
}
unset env(FLAT_CORNER)
set broken {}
foreach {corner channel log} $sessions {
  set status [string trim [read $channel]]
  close $channel
  if {$status == 124} {
    lappend broken "$corner timed out after $timeout s (log $log)"
  } elseif {$status != 0} {
    lappend broken "$corner session ended with status $status (log $log)"
  }
}

# ============================================================================
# Results
# ============================================================================

set misses {}
set results [dict create]
set paths [dict create]
foreach {corner channel log} $sessions {
  set handle [open $log]
  set lines [split [read $handle] \n]
  close $handle
  set ended 0
  foreach line $lines {
    if {![string match "FLAT *" $line]} {
      continue
    }
    if {[regexp {^FLAT error (\S+) (.*)$} $line -> where message]} {
      lappend broken "$where: $message"
    } elseif {[regexp {^FLAT design (\S+) (\S+) (\d+) (\d+) (\d+) (\S+)$} $line -> where name leaves physical copies seconds]} {
      puts "flat_timing: $where: $name, $leaves cells ($physical without pins or timing model), $copies tile copies, read in $seconds s"
    } elseif {[regexp {^FLAT annotation (\S+) (\d+) (\d+) (\d+) (\d+) (\S*)$} $line -> where missing missing_tile partial partial_tile examples]} {
      if {$missing_tile > 0 || (!$estimate && $missing + $partial > 0)} {
        lappend broken "$where: $missing drivers without parasitics and $partial partly without ($missing_tile and $partial_tile inside tiles), e.g. $examples"
      } elseif {$missing + $partial > 0} {
        puts "flat_timing: $where: ESTIMATE: $missing top drivers without parasitics, $partial partly without ($partial_tile inside tiles)"
      }
    } elseif {[regexp {^FLAT slack (\S+) (setup|hold) (\S+) (\S+) (\d+)$} $line -> where check worst total count]} {
      dict set results $where $check [list $worst $total $count]
    } elseif {[regexp {^FLAT path (\S+) (setup|hold) (\S+) (\S+) (\S+)$} $line -> where check slack from to]} {
      dict lappend paths "$where $check" [list $slack $from $to]
    } elseif {[regexp {^FLAT unclocked (\S+) (\d+) (\S*)$} $line -> where count examples]} {
      if {$count > 0} {
        lappend broken "$where: $count register clock pins without one propagated clock, e.g. $examples"
      }
    } elseif {[regexp {^FLAT memories (\S+) (\d+) (\S*)$} $line -> where count pins]} {
      puts "flat_timing: $where: $count SRAM clock pins, left out of insertion and skew: [string map {, {, } = { at }} $pins] ps"
    } elseif {[regexp {^FLAT clock (\S+) (\S+) (all|tile|top) (\d+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> where clock part count mean low high skew earliest latest low_pin high_pin]} {
      dict set results $where clock $clock $part [list $count $mean $low $high $skew $earliest $latest $low_pin $high_pin]
    } elseif {[regexp {^FLAT ports (\S+) (\S+) (\S+) (\d+) (\d+) (input|output) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> where group clock ports count direction delay_max delay_min low mean high]} {
      dict set results $where ports $group [list $clock $ports $count $direction $delay_max $delay_min $low $mean $high]
    } elseif {[regexp {^FLAT portcheck (\S+) (\S+) (setup|hold) (\S+) (\S+) (\S+) (\S+)$} $line -> where group check outside slack from to]} {
      dict set results $where portcheck $group $check [list $outside $slack $from $to]
    } elseif {[regexp {^FLAT end (\S+) (\S+)$} $line -> where seconds]} {
      set ended 1
      dict set results $where seconds $seconds
    } else {
      lappend broken "unparsed line in $log: $line"
    }
  }
  if {!$ended} {
    lappend broken "$corner session ended without its results (log $log)"
  }
}
if {[llength $broken]} {
  foreach message $broken {
    puts "flat_timing: $message"
  }
  fail "not measured, for the [llength $broken] faults above"
}

puts [format "%-6s %-6s %10s %12s %6s" corner check wns_ps tns_ps ends]
foreach corner $corners {
  foreach check {setup hold} {
    if {![dict exists $results $corner $check]} {
      fail "$corner has no $check figure"
    }
    lassign [dict get $results $corner $check] worst total count
    puts [format "%-6s %-6s %10.2f %12.2f %6d" $corner $check $worst $total $count]
    if {$worst < 0} {
      lappend misses [format "%s %s %.2f ps" $check $corner $worst]
    }
  }
}
foreach corner $corners {
  foreach check {setup hold} {
    foreach path [dict get $paths "$corner $check"] {
      lassign $path slack from to
      puts [format "flat_timing: %s %s %8.2f ps  %s -> %s" $corner $check $slack $from $to]
    }
  }
}

puts [format "%-6s %-6s %-5s %6s %9s %9s %9s %8s %9s %9s" corner clock part pins mean_ps min_ps max_ps skew_ps early_ps late_ps]
foreach corner $corners {
  if {![dict exists $results $corner clock]} {
    fail "$corner has no clock figures"
  }
  dict for {clock parts} [dict get $results $corner clock] {
    foreach part {all top tile} {
      if {![dict exists $parts $part] || ($alone && $part ne "all")} {
        continue
      }
      lassign [dict get $parts $part] count mean low high skew earliest latest low_pin high_pin
      puts [format "%-6s %-6s %-5s %6d %9.2f %9.2f %9.2f %8.2f %9.2f %9.2f" $corner $clock $part $count $mean $low $high $skew $earliest $latest]
      if {$part ne "all"} {
        continue
      }
      puts "flat_timing: $corner $clock earliest register $low_pin, latest $high_pin"
      if {$high > $insertion_max} {
        lappend misses [format "%s insertion %.2f ps at %s over %.0f" $clock $high $corner $insertion_max]
      }
      if {$skew > $skew_max} {
        lappend misses [format "%s skew %.2f ps at %s over %.0f" $clock $skew $corner $skew_max]
      }
    }
  }
}

# ============================================================================
# Ports against the neighbours' registers
# ============================================================================

if {!$alone} {
  puts [format "%-6s %-9s %-5s %-6s %9s %9s %6s %6s %12s %12s %12s" corner group clock delay delay_max delay_min ports regs \
    arrival_min arrival_mean arrival_max]
  foreach corner $corners {
    set port_count($corner) 0
    set port_sum($corner) 0.0
    foreach {group spec} $port_groups {
      if {![dict exists $results $corner ports $group]} {
        fail "$corner has no port register figures for $group"
      }
      lassign [dict get $results $corner ports $group] clock ports count direction delay_max delay_min low mean high
      puts [format "%-6s %-9s %-5s %-6s %9.2f %9.2f %6d %6d %12.2f %12.2f %12.2f" $corner $group $clock $direction \
        $delay_max $delay_min $ports $count $low $mean $high]
      incr port_count($corner) $count
      set port_sum($corner) [expr {$port_sum($corner) + $count * $mean}]
    }
  }

  # At FF the neighbours' registers are taken at the SS figure scaled by
  # the ratio of our own port registers' mean arrival at FF to that at SS.
  # Their trees are built from the same kit's clock buffers and wires as
  # ours, so they speed up between the corners by about the same factor.
  set figure(SS) $outside_ss
  if {$outside_ff ne ""} {
    set figure(FF) $outside_ff
    puts [format "flat_timing: outside registers at %.2f ps at SS and %.2f ps at FF, as given" $outside_ss $outside_ff]
  } elseif {"SS" in $corners && "FF" in $corners} {
    set mean_ss [expr {$port_sum(SS) / $port_count(SS)}]
    set mean_ff [expr {$port_sum(FF) / $port_count(FF)}]
    set figure(FF) [expr {$outside_ss * $mean_ff / $mean_ss}]
    puts [format "flat_timing: outside registers at %.2f ps at SS and %.2f ps at FF (port registers at %.2f ps at FF and %.2f ps at SS)" \
      $outside_ss $figure(FF) $mean_ff $mean_ss]
  } elseif {"FF" in $corners} {
    fail "the outside registers' FF figure needs the port registers' SS arrival: run SS with FF, or give FLAT_OUTSIDE_FF"
  }

  # A session that was not given the FF figure timed hold at the SS figure.
  # The outside clock is ideal and shares no path with ours, so a change of
  # its latency moves every port slack of the group by the same amount.
  puts [format "%-6s %-9s %-6s %10s %10s" corner group check outside_ps wns_ps]
  set port_paths {}
  foreach corner $corners {
    foreach {group spec} $port_groups {
      set direction [lindex $spec 0]
      foreach check [expr {$corner eq "SS" ? {setup hold} : {hold}}] {
        if {![dict exists $results $corner portcheck $group $check]} {
          fail "$corner has no port $check figure for $group"
        }
        lassign [dict get $results $corner portcheck $group $check] used slack from to
        # The session's slack, against the outside registers at the
        # latency it was given, moves by the difference to this corner's
        # figure. Both are printed, since the session's report shows the
        # first.
        set sense [expr {($direction eq "input") == ($check eq "hold") ? 1 : -1}]
        set session_slack $slack
        set slack [expr {$slack + $sense * ($figure($corner) - $used)}]
        puts [format "%-6s %-9s %-6s %10.2f %10.2f" $corner $group $check $figure($corner) $slack]
        lappend port_paths [format "flat_timing: %s %s %s %8.2f ps (%.2f ps in the session, outside registers at %.2f ps there)  %s -> %s" \
          $corner $group $check $slack $session_slack $used $from $to]
        if {$slack < 0} {
          lappend misses [format "port %s %s %s %.2f ps" $check $group $corner $slack]
        }
      }
    }
  }
  foreach line $port_paths {
    puts $line
  }
}

foreach corner $corners {
  puts "flat_timing: $corner session [dict get $results $corner seconds] s"
}
puts "flat_timing: $design, corners [join $corners {, }], [elapsed $total_start] s in all, reports in $work"

set met "setup and hold met, insertion and skew within limits"
if {!$alone} {
  append met ", ports met against the neighbours' registers"
}
set summary [expr {[llength $misses] ? [join $misses {, }] : $met}]
if {$estimate} {
  set summary "ESTIMATE without the top's parasitics: $summary"
}
if {$report_only} {
  puts "REPORT flat_timing: $summary"
  exit 0
}
if {[llength $misses]} {
  puts "FAIL flat_timing: $summary"
  exit 1
}
if {$estimate} {
  puts "FAIL flat_timing: $summary; an estimate is never a pass"
  exit 1
}
puts "PASS flat_timing: $summary"
