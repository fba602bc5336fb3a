# ------------------------------------------------------------------
# scan_swap.tcl    Plain flops replaced by their scan twins
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]
set scan_dir [expr {[info exists ::build_dir] ? $::build_dir : "build/flow"}]
file mkdir $scan_dir

# Scan twins and kept cells
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}
set clock_gates {sg13g2_lgcp_1 sg13g2_slgcp_1}
set excluded_prefix "u_core/u_tap/"

# Scan enable behind its pad
set scan_en_net [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_en_net getITerms] {
  set pad [$iterm getInst]
  if {[$pad isPad]} {
    set p2c [$pad findITerm p2c]
    set scan_en_net [$p2c getNet]
    if {$scan_en_net eq "NULL"} {
      set scan_en_net [odb::dbNet_create $block scan_en_core]
      $p2c connect $scan_en_net
    }
  }
}

# Swap and record
set swapped {}
set kept {}
set untouched {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$master isCore] || ![$master isSequential] || $master_name in $clock_gates} {
    continue
  }
  set name [$inst getName]
  if {[string match "$excluded_prefix*" [string map {\\ "" . /} $name]]} {
    lappend kept [list $name $master_name]
    continue
  }
  if {[dict exists $twins $master_name]} {
    set twin_name [dict get $twins $master_name]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    $inst setOrient $orient
    $inst setOrigin {*}$origin
    $inst setPlacementStatus $status
    dict for {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    lappend swapped [list $name $master_name $twin_name]
  } elseif {$master_name in $scan_masters} {
    lappend swapped [list $name $master_name $master_name]
  } else {
    lappend untouched [list $name $master_name]
    continue
  }

  # Q feeds SCD until the chains are stitched, so that no input floats
  set q [$inst findITerm Q]
  set q_net [$q getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "${name}_scan_q"]
    $q connect $q_net
  }
  [$inst findITerm SCD] connect $q_net
  set sce [$inst findITerm SCE]
  if {[$sce getNet] ne "NULL"} {
    $sce disconnect
  }
  $sce connect $scan_en_net
}

set report [open $scan_dir/scan_swap.txt w]
foreach entry $swapped {
  puts $report "swapped [string map {\\ ""} [join $entry { }]]"
}
foreach entry $kept {
  puts $report "excluded [string map {\\ ""} [join $entry { }]]"
}
foreach entry $untouched {
  puts $report "no_twin [string map {\\ ""} [join $entry { }]]"
}
close $report

puts "scan_swap: [llength $swapped] scan flops, [llength $kept] excluded, [llength $untouched] without a scan twin"
foreach entry $untouched {
  puts "scan_swap: no scan twin for [lindex $entry 0] ([lindex $entry 1])"
}
