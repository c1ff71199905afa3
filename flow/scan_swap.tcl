# ----------------------------------------------------------------------------
# scan_swap.tcl   plain flops replaced by SDFH scan flops
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  error "scan_swap: port scan_en has no net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Flops without a twin stay as they are: the reset synchronizers (asynchronous
# flops) and latches. The twin's SI stays open until the chains are stitched.
array unset swapped
array unset kept
set inverter_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK" || [$inst isDoNotTouch]} {
    continue
  }
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    incr kept($master_name)
    continue
  }
  lassign $twin twin_name inverted

  set name  [$inst getName]
  set pins  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]

  # The twins have QN only: a Q flop drives its net through an inverter.
  foreach {pin net} $pins {
    if {$pin eq "Q"} {
      set inverted_net [odb::dbNet_create $block "${name}_scan_qn"]
      set inverter [odb::dbInst_create $block [$db findMaster $scan_inv_master] "${name}_scan_inv"]
      [$flop findITerm QN] connect $inverted_net
      [$inverter findITerm A] connect $inverted_net
      [$inverter findITerm Y] connect $net
      incr inverter_count
    } else {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable_net
  incr swapped($master_name)
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $reports_dir/scan_swap.rpt w]
foreach master_name [lsort [array names swapped]] {
  puts $report [format "%-28s %6d  swapped" $master_name $swapped($master_name)]
}
foreach master_name [lsort [array names kept]] {
  puts $report [format "%-28s %6d  kept" $master_name $kept($master_name)]
}
puts $report [format "%-28s %6d" "output inverters" $inverter_count]
close $report
