# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set top_module [$block getTopModule]

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port == "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net == "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Collect the flops to swap
set swaps {}
set failed {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF} $master_name]} {
    continue
  }

  # Refuse a hierarchical database, where the new SE and SI pins would not reach the module ports
  if {[$inst getModule] != $top_module} {
    error "scan_swap: [$inst getName] sits in module [[$inst getModule] getName]; link the design flat"
  }
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    lappend swaps [list $inst SDF${edge}x${drive}_ASAP7_75t_$vt QN 0 $vt]
  } elseif {[regexp {^DFF([HL])Qx4_ASAP7_75t_(R|L|SL)$} $master_name -> edge vt]} {
    lappend swaps [list $inst SDF${edge}x4_ASAP7_75t_$vt Q 1 $vt]
  } else {
    lappend failed "[$inst getName] ($master_name)"
  }
}

# Stop on flops without a scan twin
if {[llength $failed] > 0} {
  foreach item [lrange $failed 0 19] {
    puts "scan_swap: no scan flop for $item"
  }
  error "scan_swap: [llength $failed] flops have no scan equivalent in the kit"
}
puts "scan_swap: [llength $swaps] flops to replace on [$block getName]"

# Replace each flop in place
set counts [dict create]
set inverted 0
foreach swap $swaps {
  lassign $swap inst scan_master_name output_pin invert vt
  set scan_master [$db findMaster $scan_master_name]
  if {$scan_master == "NULL"} {
    error "scan_swap: $scan_master_name is not in the loaded libraries"
  }

  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set d_net [[$inst findITerm D] getNet]
  set clk_net [[$inst findITerm CLK] getNet]
  set out_net [[$inst findITerm $output_pin] getNet]
  if {$clk_net == "NULL"} {
    error "scan_swap: $name has no clock"
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation $x $y
  if {$status != "NONE" && $status != "UNPLACED"} {
    $scan_inst setPlacementStatus $status
  }

  # Keep the output net, or make one for the chain
  if {$out_net == "NULL"} {
    set out_net [odb::dbNet_create $block "${name}_scan_qn"]
  }
  [$scan_inst findITerm QN] connect $out_net
  [$scan_inst findITerm CLK] connect $clk_net
  [$scan_inst findITerm SE] connect $scan_en_net

  # Invert D of a flop that had Q, since the scan flop offers only QN
  if {$invert} {
    set inverter_master [$db findMaster INVx1_ASAP7_75t_$vt]
    set inverter [odb::dbInst_create $block $inverter_master "${name}_scan_inv"]
    set inverted_net [odb::dbNet_create $block "${name}_scan_d"]
    if {$d_net != "NULL"} {
      [$inverter findITerm A] connect $d_net
    }
    [$inverter findITerm Y] connect $inverted_net
    [$scan_inst findITerm D] connect $inverted_net
    incr inverted
  } elseif {$d_net != "NULL"} {
    [$scan_inst findITerm D] connect $d_net
  }

  # Loop SI back to QN until the chains are stitched after placement, which
  # keeps the placer free of long temporary wires.
  [$scan_inst findITerm SI] connect $out_net

  dict incr counts $scan_master_name
}

# Report the swap
dict for {master count} $counts {
  puts [format "scan_swap: %6d %s" $count $master]
}
puts "scan_swap: $inverted flops with Q took an inverter on D"
