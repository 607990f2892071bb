# ============================================================================
# eco_vt.tcl
# Setup and hold ECO by Vt swap on the routed top
# ============================================================================

# Every Vt flavour of a cell has the same footprint and pins, so these swaps
# keep the placement and the wires and need only a new GDS. Cells on paths
# that miss setup at SS move one step faster (RVT to LVT, LVT to SLVT).
# Cells on paths that miss hold at FF move one step slower where setup
# through them keeps its margin. Registers and clock-net cells keep their
# Vt, so the tree and the port registers' timing stay as built.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef

# The SDC sets port delays from the port registers' mean clock arrival,
# so it is read with the parasitics in, and they are read again after it
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

set setup_margin [expr {double($::env(ECO_SETUP_MARGIN))}]
set hold_margin  [expr {double($::env(ECO_HOLD_MARGIN))}]

proc worst_slack {side corner args} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc report_window {title} {
  puts [format "%s: setup at slow %.2f ps, hold at fast %.2f ps" $title \
    [worst_slack max slow] [worst_slack min fast]]
}

# Logic cells only: no register, latch, clock gate, tie, tap or filler, and
# no cell on a clock net
proc swappable {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name]} {
    return 0
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|TAP|FILL|DECAP)} $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc faster_master {name} {
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster]} {
    return $faster
  }
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
    return $faster
  }
  return ""
}

proc slower_master {name} {
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower]} {
    return $slower
  }
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} {
    return $slower
  }
  return ""
}

# Instances on a path, without ports
proc path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

report_window "Before the ECO"
set swaps [dict create]

# ----------------------------------------------------------------------------
# Setup: one Vt step faster along each failing path
# ----------------------------------------------------------------------------

for {set round 0} {$round < 8} {incr round} {
  set failing [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 \
                 -endpoint_path_count 1 -slack_max $setup_margin]
  if {![llength $failing]} break
  # Instances are collected first, since a swap frees the timer's paths
  set on_paths [lsort -unique [concat {*}[lmap path $failing {path_insts $path}]]]
  set changed 0
  foreach inst $on_paths {
    if {![swappable $inst]} continue
    set from [[$inst getMaster] getName]
    set to [faster_master $from]
    if {$to eq "" || [[ord::get_db] findMaster $to] eq "NULL"} continue
    replace_cell [$inst getName] $to
    dict set swaps [$inst getName] $to
    incr changed
  }
  puts [format "eco: setup round %d, %d paths below %.1f ps, %d cells one step faster" \
    $round [llength $failing] $setup_margin $changed]
  if {!$changed} break
}
report_window "After setup swaps"

# ----------------------------------------------------------------------------
# Hold: one Vt step slower along each failing path, where setup allows
# ----------------------------------------------------------------------------

for {set round 0} {$round < 4} {incr round} {
  set failing [find_timing_paths -path_delay min -scenes fast -group_path_count 5000 \
                 -endpoint_path_count 1 -slack_max $hold_margin]
  if {![llength $failing]} break
  set on_paths [lsort -unique [concat {*}[lmap path $failing {path_insts $path}]]]
  set changed 0
  foreach inst $on_paths {
    if {![swappable $inst]} continue
    set from [[$inst getMaster] getName]
    set to [slower_master $from]
    if {$to eq "" || [[ord::get_db] findMaster $to] eq "NULL"} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    if {$output eq ""} continue
    replace_cell [$inst getName] $to
    if {[worst_slack max slow -through [get_pins $output]] < $setup_margin} {
      replace_cell [$inst getName] $from
    } else {
      dict set swaps [$inst getName] $to
      incr changed
    }
  }
  puts [format "eco: hold round %d, %d paths below %.1f ps, %d cells one step slower" \
    $round [llength $failing] $hold_margin $changed]
  if {!$changed} break
}
report_window "After the ECO"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# Swaps on a fresh copy of the routed database, because extraction has
# dropped the router's patches and vias from this one
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
set routed_block [[$routed getChip] getBlock]
dict for {name master} $swaps {
  [$routed_block findInst $name] swapMaster [$routed findMaster $master]
}
odb::write_db $routed $::env(RESULTS_DIR)/5_4_eco.odb
puts "eco: [dict size $swaps] cells swapped"
