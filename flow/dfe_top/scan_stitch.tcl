# ============================================================================
# scan_stitch.tcl
# Top chains 64 to 71 stitched by global placement
# ============================================================================

source $::env(TOP_FLOW)/../common/scan.tcl

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set first_core_chain 64
set core_chains 7
set axi_chain 71
set chain_limit 1000

proc wire_length {order} {
  set length 0
  set last {}
  foreach inst $order {
    set here [scan::center $inst]
    if {$last ne ""} {
      incr length [expr {abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    }
    set last $here
  }
  return [ord::dbu_to_microns $length]
}

proc stitch_chain {chain order buffer_master} {
  set block [ord::get_db_block]
  set previous [scan::input_net "scan_in\[$chain\]" $buffer_master]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  scan::connect_output "scan_out\[$chain\]" $previous $buffer_master
}

# Scan registers by clock, from the timing graph, so that no chain crosses
# from core to axi
set domain [dict create core {} axi {}]
foreach clock {core axi} {
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[scan::is_scan [$inst getMaster]]} {
      dict lappend domain $clock $inst
    }
  }
}
set core_registers [dict get $domain core]
set axi_registers  [dict get $domain axi]

set total 0
foreach inst [$block getInsts] {
  if {[scan::is_scan [$inst getMaster]]} {
    incr total
  }
}
if {$total != [llength $core_registers] + [llength $axi_registers]} {
  error "scan_stitch: $total scan registers, [llength $core_registers] on core and [llength $axi_registers] on axi"
}

# Core registers in strips from west to east, in the order of their ports
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-5s %9s %8s" chain clock registers wire_um]
set chain $first_core_chain
foreach order [scan::chain_order $core_registers $core_chains] {
  stitch_chain $chain $order $buffer_master
  puts $report [format "%-6d %-5s %9d %8.1f" $chain core [llength $order] [wire_length $order]]
  if {[llength $order] > $chain_limit} {
    error "scan_stitch: chain $chain has [llength $order] registers"
  }
  incr chain
}

set order [lindex [scan::chain_order $axi_registers 1] 0]
stitch_chain $axi_chain $order $buffer_master
puts $report [format "%-6d %-5s %9d %8.1f" $axi_chain axi [llength $order] [wire_length $order]]
close $report
if {[llength $order] > $chain_limit} {
  error "scan_stitch: chain $axi_chain has [llength $order] registers"
}
puts "scan_stitch: [llength $core_registers] core registers in $core_chains chains, [llength $axi_registers] axi registers in chain $axi_chain"
