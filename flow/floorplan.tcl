# ------------------------------------------------------------------
# floorplan.tcl    Die, core outline, rows and tracks
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# ---- Netlist ---------------------------------------------------------

read_kit_lefs
read_kit_libs
read_verilog $netlist
link_design $design_top

set block [ord::get_db_block]

# ==================================================================
# Area of the netlist
# ==================================================================

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set cell_area   0.0
set macro_area  0.0
set scan_growth 0.0
set flop_count  0
set db          [ord::get_db]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + [master_area $master]}]
        # A plain flop becomes its scan twin (sg13g2_dfrbpq_1 to
        # sg13g2_sdfrbpq_1) when the chains are inserted.
        set name [$master getName]
        if {[regexp {^sg13g2_(df\w+)$} $name -> base]} {
            incr flop_count
            set twin [$db findMaster sg13g2_s$base]
            if {$twin ne "NULL"} {
                set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
            }
        }
    }
}

set placed_area [expr {$cell_area * (1.0 + $placement_growth) + $scan_growth + $macro_area}]
set l_target    [expr {$placed_area / $target_utilization}]

# ==================================================================
# Core outline
# ==================================================================

foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [um [$site getHeight]]
set keep       [expr {1.0 - $notch_fraction * $notch_fraction}]

proc plan_width {name} {
    set inst [find_macro $name]
    return [um [[$inst getMaster] getWidth]]
}

proc plan_height {name} {
    set inst [find_macro $name]
    return [um [[$inst getMaster] getHeight]]
}

# Narrowest core that holds the planned macro rows: two memories side
# by side in the west arm with a feed channel each, and three along the
# north edge. The accumulator rows under them are narrower.
set west_row  [expr {[plan_width u_hist] + [plan_width u_wgt0] + 2 * $macro_channel}]
set north_row [expr {[plan_width u_wgt1] + [plan_width u_wgt2] + [plan_width u_wgt3] + 2 * $macro_channel}]
set min_width [expr {max($west_row / (1.0 - $notch_fraction), $north_row)}]

if {$core_width eq "auto"} {
    set width [expr {sqrt($l_target / ($core_aspect * $keep))}]
    # Where the utilization asks for a narrower core than the macro
    # rows allow, the core gets wider and lower at the same area.
    if {$width < $min_width} {
        puts "floorplan: width [format %.1f $width] um widened to [format %.1f $min_width] um for the macro rows"
        set width $min_width
    }
    set height [expr {$l_target / ($width * $keep)}]
} elseif {$core_height eq "auto"} {
    set width  $core_width
    set height [expr {$l_target / ($width * $keep)}]
} else {
    set width  $core_width
    set height $core_height
}

set width  [snap_up $width $track_pitch_x]
set height [snap_up $height $row_height]

# The north arm must hold the weight row, the accumulator rows with
# their channel, and a logic band above the notch.
set north_stack [expr {[plan_height u_wgt1] + $weight_band + [plan_height u_acc0] + $acc_channel \
                       + [plan_height u_acc3] + 2 * $macro_channel}]
if {(1.0 - $notch_fraction) * $height < $north_stack} {
    error "core height $height um leaves the north arm below the $north_stack um that its macros need"
}
set south_stack [expr {[plan_height u_hist] + 2 * $macro_halo}]
if {$height < $north_stack + $south_stack} {
    error "core height $height um leaves no logic band between the $north_stack um north stack and the south macros"
}
if {$width < $min_width - 1e-6} {
    error "core width $width um is below the $min_width um that the macro rows need"
}

# ---- Die and core ----------------------------------------------------

set x0 [snap_up $core_margin $track_pitch_x]
set y0 [snap_up $core_margin $row_height]
set x1 [expr {$x0 + $width}]
set y1 [expr {$y0 + $height}]
set xn [expr {$x1 - [snap_down [expr {$width * $notch_fraction}] $track_pitch_x]}]
set yn [expr {$y0 + [snap_down [expr {$height * $notch_fraction}] $row_height]}]

set die_width  [expr {ceil($x1 + $core_margin)}]
set die_height [expr {ceil($y1 + $core_margin)}]

# Without a notch the core is the rectangle
if {$notch_fraction > 0.0} {
    set core_polygon [list $x0 $y0 $xn $y0 $xn $yn $x1 $yn $x1 $y1 $x0 $y1]
} else {
    set core_polygon [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
    -core_area $core_polygon \
    -site      $site_name

lassign [core_outline] cx0 cy0 cx1 cy1 cxn cyn
if {abs($cx0 - $x0) > 1e-6 || abs($cy1 - $y1) > 1e-6 || abs($cxn - $xn) > 1e-6 || abs($cyn - $yn) > 1e-6} {
    error "core outline moved from the plan: [core_outline]"
}

# ---- Tracks ----------------------------------------------------------

# Tracks follow the cell grid, 0.48 um across and 0.42 um up, so that
# every pin lies on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal $min_route_layer-$max_signal_layer \
                   -clock  $min_route_layer-$max_signal_layer

# ==================================================================
# Report
# ==================================================================

set outline [core_outline]
set lines [list \
    [format "%-28s %10.2f x %.2f um" "die"                  $die_width $die_height] \
    [format "%-28s %10.2f x %.2f um" "core bounding box"    $width $height] \
    [format "%-28s %10.2f x %.2f um" "notch (south-east)"   [expr {$x1 - $xn}] [expr {$yn - $y0}]] \
    [format "%-28s %10.2f %.2f %.2f %.2f %.2f %.2f" "core x0 y0 x1 y1 xn yn" {*}$outline] \
    [format "%-28s %10.0f um2" "core area"                 [l_area $outline]] \
    [format "%-28s %10.0f um2" "standard cells"            $cell_area] \
    [format "%-28s %10d"       "flops"                     $flop_count] \
    [format "%-28s %10.0f um2" "scan growth"               $scan_growth] \
    [format "%-28s %10.0f um2" "macros"                    $macro_area] \
    [format "%-28s %10.1f %%"  "utilization now"           [expr {100.0 * ($cell_area + $macro_area) / [l_area $outline]}]] \
    [format "%-28s %10.1f %%"  "utilization expected"      [expr {100.0 * $placed_area / [l_area $outline]}]] \
    [format "%-28s %10.1f um"  "narrowest core"            $min_width]]

set report [open $report_dir/1_floorplan.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

save_stage 1_floorplan
