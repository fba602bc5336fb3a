# ------------------------------------------------------------------
# scan_stitch.tcl    Eight chains in placement order
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]
set scan_dir [expr {[info exists ::build_dir] ? $::build_dir : "build/flow"}]
set chain_count 8
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}
set excluded_prefix "u_core/u_tap/"
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set gate_master [$db findMaster sg13g2_and2_1]
set buffer_master [$db findMaster sg13g2_buf_4]
set scan_en_fanout 8

# Core side of a pad
proc core_pin {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {[$pad isPad]} {
      return [$pad findITerm [expr {[$bterm getIoType] eq "INPUT" ? "p2c" : "c2p"}]]
    }
  }
  error "scan_stitch: no pad on port $port"
}

proc core_net {port} {
  set pin [core_pin $port]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create [ord::get_db_block] "[string map {[ _ ] {}} $port]_core"]
  }
  return [$pin getNet]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Clock root and edge of a clock pin
proc clock_source {iterm} {
  global clock_cache
  set net [$iterm getNet]
  set key [$net getName]
  if {[info exists clock_cache($key)]} {
    return $clock_cache($key)
  }
  set inverted 0
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterm [$net get1stBTerm]
      set root [expr {$bterm eq "NULL" ? [plain [$net getName]] : [$bterm getName]}]
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[$inst isPad]} {
      set root [[[[$inst findITerm pad] getNet] get1stBTerm] getName]
      break
    }
    if {[string match sg13g2_inv_* $cell]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$cell in {sg13g2_lgcp_1 sg13g2_slgcp_1}} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set root [plain [$net getName]]
      break
    }
  }
  set clock_cache($key) [list $root [expr {$inverted ? "fall" : "rise"}]]
  return $clock_cache($key)
}

# Scan flops and their clocks
array unset clock_cache
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  if {[string match "$excluded_prefix*" [string map {. /} [plain [$inst getName]]]]} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] root edge
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  dict set flops $inst [dict create \
    root $root edge $edge x [expr {$x + $width / 2}] y [expr {$y + $height / 2}]]
}
set flop_count [dict size $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch: only $flop_count scan flops"
}

set root_sizes {}
dict for {inst info} $flops {
  dict incr root_sizes [dict get $info root]
}
set main_root [lindex [lsort -stride 2 -index 1 -integer -decreasing $root_sizes] 0]
puts "scan_stitch: $flop_count flops, clocks $root_sizes, main clock $main_root"

# Synchronizer first stages
# A flop whose only load is the D pin of a flop on the same clock, and
# whose D comes from a pad, a tie cell, another clock's flop, or which
# sits in a synchronizer by name, must not end a chain.
set first_stages {}
dict for {inst info} $flops {
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && !([$iterm getInst] eq $inst && [[$iterm getMTerm] getName] eq "SCD")} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {![dict exists $flops $next] || [[$load getMTerm] getName] ne "D"
      || [dict get $flops $next root] ne [dict get $info root]} {
    continue
  }
  set foreign [string match -nocase "*sync*" [plain [$inst getName]]]
  set d_net [[$inst findITerm D] getNet]
  set driver [expr {$d_net eq "NULL" ? "NULL" : [$d_net getFirstOutput]}]
  if {$driver eq "NULL"} {
    set foreign 1
  } else {
    set source [$driver getInst]
    set cell [[$source getMaster] getName]
    if {[$source isPad] || [string match sg13g2_tie* $cell]} {
      set foreign 1
    } elseif {[[$source getMaster] isSequential] && [$source findITerm CLK] ne "NULL"
              && [lindex [clock_source [$source findITerm CLK]] 0] ne [dict get $info root]} {
      set foreign 1
    }
  }
  if {$foreign} {
    lappend first_stages $inst
  }
}
puts "scan_stitch: [llength $first_stages] synchronizer first stages"

# Chain lengths
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend lengths [expr {$flop_count / $chain_count + ($k < $flop_count % $chain_count)}]
}

# Stripes follow the scan_in pads from left to right
set pad_order {}
for {set k 0} {$k < $chain_count} {incr k} {
  set pad_x $k
  foreach iterm [[[$block findBTerm "scan_in\[$k\]"] getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      set pad_x [lindex [[$iterm getInst] getLocation] 0]
    }
  }
  lappend pad_order [list $k $pad_x]
}
set stripe_chain {}
foreach entry [lsort -integer -index 1 $pad_order] {
  lappend stripe_chain [lindex $entry 0]
}

set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set pad_y [lindex [[core_pin "scan_in\[0\]"] getAvgXY] 2]
set from_bottom [expr {$pad_y <= $core_middle}]

# Band snake through a group of flops
proc snake {group upward} {
  global flops
  set count [llength $group]
  if {$count < 2} {
    return $group
  }
  set xs {}
  set ys {}
  foreach inst $group {
    lappend xs [dict get $flops $inst x]
    lappend ys [dict get $flops $inst y]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set band [expr {max(1, int(sqrt(3.0 * $width * $height / $count)))}]
  set keyed {}
  foreach inst $group {
    set x [dict get $flops $inst x]
    set row [expr {([dict get $flops $inst y] - [lindex $ys 0]) / $band}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

proc by_x {a b} {
  global flops
  return [expr {[dict get $flops $a x] - [dict get $flops $b x]}]
}

# Minor clocks lead a chain
# Their rising flops come first and falling-edge flops last, so that a
# falling-edge flop sits behind the lockup that closes the rising group.
set main_flops {}
set minor_flops {}
set spare_flops {}
dict for {inst info} $flops {
  if {[string match spare_g* [$inst getName]]} {
    lappend spare_flops $inst
  } elseif {[dict get $info root] eq $main_root && [dict get $info edge] eq "rise"} {
    lappend main_flops $inst
  } else {
    lappend minor_flops $inst
  }
}

set all_by_x [lsort -command by_x [dict keys $flops]]
set capacity {}
foreach k $stripe_chain {
  dict set capacity $k [lindex $lengths $k]
}
set heads {}
foreach k $stripe_chain {
  dict set heads $k {}
}
if {[llength $minor_flops] > 0} {
  set minor_by_x [lsort -command by_x $minor_flops]
  set median [lindex $minor_by_x [expr {[llength $minor_by_x] / 2}]]
  set position [lsearch $all_by_x $median]
  set stripe 0
  set sum 0
  foreach k $stripe_chain {
    incr sum [lindex $lengths $k]
    if {$position < $sum} {
      break
    }
    incr stripe
  }
  set visit {}
  for {set step 0} {$step < $chain_count} {incr step} {
    foreach s [list [expr {$stripe + $step}] [expr {$stripe - $step}]] {
      if {$s >= 0 && $s < $chain_count && [lindex $stripe_chain $s] ni $visit} {
        lappend visit [lindex $stripe_chain $s]
      }
    }
  }
  set groups {}
  foreach inst $minor_flops {
    set info [dict get $flops $inst]
    set group [expr {[dict get $info edge] eq "rise" ? "0 [dict get $info root]" : "1 [dict get $info root]"}]
    dict lappend groups $group $inst
  }
  set minor_ordered {}
  foreach group [lsort [dict keys $groups]] {
    lappend minor_ordered {*}[snake [dict get $groups $group] $from_bottom]
  }
  foreach k $visit {
    set room [dict get $capacity $k]
    set take [lrange $minor_ordered 0 [expr {$room - 1}]]
    set minor_ordered [lrange $minor_ordered $room end]
    dict set heads $k $take
    dict set capacity $k [expr {$room - [llength $take]}]
  }
}

# Spare flops close the chains
# Their clock is off in functional mode, so a flop behind one would have
# a scan input that no timed register drives there. They take the tail
# of the chains instead, a share for each stripe by x, in placement
# order among themselves, and only the gated scan output follows them.
set spare_by_x [lsort -command by_x $spare_flops]
set tails {}
set start 0
set index 0
foreach k $stripe_chain {
  set share [expr {[llength $spare_by_x] / $chain_count + ($index < [llength $spare_by_x] % $chain_count)}]
  dict set tails $k [lrange $spare_by_x $start [expr {$start + $share - 1}]]
  dict set capacity $k [expr {[dict get $capacity $k] - $share}]
  incr start $share
  incr index
}

# Main clock in stripes
# A stripe runs up one half and down the other, so that both ends lie on
# the pad side. Behind a minor-clock head it runs from the head's side.
set main_by_x [lsort -command by_x $main_flops]
set chains {}
set start 0
foreach k $stripe_chain {
  set room [dict get $capacity $k]
  set stripe [lrange $main_by_x $start [expr {$start + $room - 1}]]
  incr start $room
  set order [dict get $heads $k]
  if {[llength $order] > 0} {
    set head_y [dict get $flops [lindex $order end] y]
    lappend order {*}[snake $stripe [expr {$head_y < $core_middle}]]
  } else {
    set half [expr {[llength $stripe] / 2}]
    lappend order {*}[snake [lrange $stripe 0 [expr {$half - 1}]] $from_bottom]
    lappend order {*}[snake [lrange $stripe $half end] [expr {!$from_bottom}]]
  }
  set tail [dict get $tails $k]
  if {[llength $tail] > 0} {
    set last_y [expr {[llength $order] > 0 ? [dict get $flops [lindex $order end] y] : 0}]
    lappend order {*}[snake $tail [expr {$last_y < $core_middle}]]
  }
  dict set chains $k $order
}

# No chain ends on a first stage
dict for {k order} $chains {
  if {[lindex $order end] ni $first_stages} {
    continue
  }
  set tail_root [dict get $flops [lindex $order end] root]
  for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
    set inst [lindex $order $i]
    if {$inst ni $first_stages && [dict get $flops $inst root] eq $tail_root
        && [dict get $flops $inst edge] eq "rise"} {
      dict set chains $k [linsert [lreplace $order $i $i] end $inst]
      break
    }
  }
  if {[lindex [dict get $chains $k] end] in $first_stages} {
    error "scan_stitch: chain $k can only end on a synchronizer first stage"
  }
}

# Stitch, with lockups where the clock changes
set test_mode_net [core_net test_mode]
set lockup_count 0
set listing {}
for {set k 0} {$k < $chain_count} {incr k} {
  set order [dict get $chains $k]
  set previous_net [core_net "scan_in\[$k\]"]
  set previous {}
  set lines {}
  set lockups 0
  set position 0
  foreach inst $order {
    set info [dict get $flops $inst]
    if {$previous ne {}} {
      set before [dict get $flops $previous]
      set same_clock [expr {[dict get $before root] eq [dict get $info root]
                            && [dict get $before edge] eq [dict get $info edge]}]
      set half_cycle [expr {[dict get $before edge] eq "fall" && [dict get $info edge] eq "rise"}]
      if {!$same_clock && !$half_cycle} {
        set name "scan_lockup_${k}_$lockups"
        set latch [odb::dbInst_create $block $lockup_master $name]
        set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
        set tie_net [odb::dbNet_create $block "${name}_reset_b"]
        set latch_net [odb::dbNet_create $block "${name}_q"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        set x [expr {([dict get $before x] + [dict get $info x]) / 2}]
        set y [expr {([dict get $before y] + [dict get $info y]) / 2}]
        foreach cell [list $latch $tie] {
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
        }
        lappend lines [list lockup - $name sg13g2_dllrq_1 [dict get $before root] [dict get $before edge] $x $y]
        set previous_net $latch_net
        incr lockups
        incr lockup_count
      }
    }
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous_net
    lappend lines [list flop $position [plain [$inst getName]] [[$inst getMaster] getName] \
      [dict get $info root] [dict get $info edge] [dict get $info x] [dict get $info y]]
    set previous_net [[$inst findITerm Q] getNet]
    set previous $inst
    incr position
  }

  # Tail gated by test_mode
  set c2p [core_pin "scan_out\[$k\]"]
  set old_net [$c2p getNet]
  $c2p disconnect
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [$old_net getBTermCount] == 0} {
    set driver [$old_net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $old_net
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$k"]
  set out_net [odb::dbNet_create $block "scan_out_core_$k"]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $out_net
  $c2p connect $out_net
  $gate setLocation [dict get $flops $previous x] [dict get $flops $previous y]
  $gate setPlacementStatus PLACED
  lappend listing [list $k "scan_in\[$k\]" "scan_out\[$k\]" [llength $order] $lockups "scan_out_gate_$k" $lines]
}

# Chains traced back from the pads
array unset seen
foreach entry $listing {
  lassign $entry k port_in port_out length
  set net [[[$block findInst "scan_out_gate_$k"] findITerm A] getNet]
  set count 0
  set head_net [core_net $port_in]
  while {$net ne $head_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_stitch: chain $k broken at net [plain [$net getName]]"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {$cell eq "sg13g2_dllrq_1"} {
      set net [[$inst findITerm D] getNet]
    } elseif {[dict exists $flops $inst] && ![info exists seen($inst)]} {
      set seen($inst) $k
      incr count
      set net [[$inst findITerm SCD] getNet]
    } else {
      error "scan_stitch: chain $k broken at [plain [$inst getName]]"
    }
  }
  if {$count != $length} {
    error "scan_stitch: chain $k traces $count flops, planned $length"
  }
}
if {[array size seen] != $flop_count} {
  error "scan_stitch: [array size seen] of $flop_count flops on chains"
}

# Scan enable tree
# Sinks are cut across the longer side until each group fits one buffer,
# and each level of buffers becomes the sinks of the next.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list $sink {*}[lrange [$sink getAvgXY] 1 2]]
  }
  set sorted {}
  foreach entry [lsort -integer -index $axis $keyed] {
    lappend sorted [lindex $entry 0]
  }
  set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
  set half [expr {$groups / 2 * $limit}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_sinks [lrange $sorted $half end] $limit]]
}

set scan_en_net [core_net scan_en]

# Falling-edge flops get a branch of their own from the root net,
# wherever the scan enable reaches them now. In capture their edge comes
# 20 ns after the clk edge that launches scan_en, so the hold delay that
# the rising-edge flops beside them need must not lie on their way.
set falling_sinks {}
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  set clock_pin [$inst findITerm CLK]
  if {$sce eq "NULL" || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"
      || [[$inst getMaster] getName] in {sg13g2_lgcp_1 sg13g2_slgcp_1}} {
    continue
  }
  if {[lindex [clock_source $clock_pin] 1] eq "fall"} {
    lappend falling_sinks $sce
  }
}
if {[llength $falling_sinks] > 0} {
  set buffer [odb::dbInst_create $block $buffer_master scan_en_fall_buffer]
  set net [odb::dbNet_create $block scan_en_fall]
  set sum_x 0
  set sum_y 0
  foreach sink $falling_sinks {
    lassign [$sink getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
    $sink disconnect
    $sink connect $net
  }
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect $scan_en_net
  $buffer setLocation [expr {$sum_x / [llength $falling_sinks]}] [expr {$sum_y / [llength $falling_sinks]}]
  $buffer setPlacementStatus PLACED
  puts "scan_stitch: scan_en branch of its own for [llength $falling_sinks] falling-edge flops"
}

set sinks {}
foreach iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set level 0
set buffer_count 0
while {[llength $sinks] > $scan_en_fanout} {
  set next_sinks {}
  set index 0
  foreach group [split_sinks $sinks $scan_en_fanout] {
    set name "scan_en_buffer_${level}_$index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [$sink getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
      $sink disconnect
      $sink connect $net
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $scan_en_net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next_sinks [$buffer findITerm A]
    incr index
    incr buffer_count
  }
  set sinks $next_sinks
  incr level
}
puts "scan_stitch: scan_en tree of $buffer_count buffers in $level levels"

# Chain list
set listing_file [open $scan_dir/scan_chains.txt w]
puts $listing_file "# chain scan_in scan_out length lockups gate"
puts $listing_file "# kind position instance cell clock edge x_um y_um"
set dbu [$block getDbUnitsPerMicron]
foreach entry $listing {
  lassign $entry k port_in port_out length lockups gate lines
  puts $listing_file "chain $k $port_in $port_out $length $lockups $gate"
  foreach line $lines {
    lassign $line kind position name cell clock edge x y
    puts $listing_file [format "%s %s %s %s %s %s %.3f %.3f" $kind $position $name $cell $clock $edge \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $listing_file

set lengths_found {}
foreach entry $listing {
  lappend lengths_found [lindex $entry 3]
}
puts "scan_stitch: chains [join $lengths_found { }], $lockup_count lockup latches"
write_verilog $scan_dir/kws_chip_scan.v
