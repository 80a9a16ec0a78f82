# Spare cell insertion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc spare_um {value} {
    return [expr {$value / double($::dbu)}]
}

proc spare_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc boxes_overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_contains {box x y} {
    lassign $box x1 y1 x2 y2
    return [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
}

proc bbox_of {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Read the floorplan
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set site_step [spare_dbu $site_width]
set row_step [spare_dbu $row_height]

set buckets {}
set queues {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_1P_256x48_c2_bm_bist {
            if {![regexp {u_bank_(\d)_(\d)} [$inst getName] -> lane bank]
                && ![regexp {\[(\d)\\?\]\.u_bank_(\d)} [$inst getName] -> lane bank]} {
                error "can't read lane and bank from [$inst getName]"
            }
            dict set buckets $lane $bank [bbox_of $inst]
        }
        RM_IHPSG13_2P_256x32_c2_bm_bist {
            if {![regexp {u_bank_(\d)} [$inst getName] -> bank]} {
                error "can't read the bank from [$inst getName]"
            }
            dict set queues $bank [bbox_of $inst]
        }
    }
}

# Find the pin channels
# A channel spans its macros' width between the lower macro's top and the upper macro's bottom
set channels {}
proc channel_between {lower upper} {
    lassign $lower x1 - x2 y1
    lassign $upper - y2
    return [list $x1 $y1 $x2 $y2]
}
foreach lane [lsort [dict keys $buckets]] {
    dict set channels spare_lane$lane [channel_between [dict get $buckets $lane 0] [dict get $buckets $lane 1]]
}
dict set channels spare_queue [channel_between [dict get $queues 0] [dict get $queues 1]]
if {[dict size $channels] != 5} {
    error "expected 5 macro pin channels, found [dict size $channels]"
}

set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages [bbox_of $blockage]
}

# Index the row pieces by row
# cut_rows leaves several pieces of one row where macros and halos cut it
set row_pieces {}
set row_orients {}
foreach row [$block getRows] {
    set box [bbox_of $row]
    set index [expr {([lindex $box 1] - $core_bottom) / $row_step}]
    dict lappend row_pieces $index [list [lindex $box 0] [lindex $box 2]]
    dict set row_orients $index [$row getOrient]
}

# Take fixed cells as obstacles
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isFixed]} {
        lappend obstacles [bbox_of $inst]
    }
}

# Collect the logic cells and the registers by domain
set logic {}
set registers {clk_core {} clk_fab {} clk_dl {}}
set reset_counts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match ${spare_prefix}* [$inst getName]]} {
        continue
    }
    lassign [center_of $inst] x y
    lappend logic $x $y
}
foreach inst [scan_flops $block] {
    set clock [clock_root [net_of $inst CLK]]
    lassign [center_of $inst] x y
    dict lappend registers $clock [list $x $y]
    set reset [$inst findITerm RESET_B]
    if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
        dict incr reset_counts [list $clock [[$reset getNet] getName]]
    }
}

# Pick each domain's reset net, the one most of its registers take
set reset_nets {}
foreach clock [dict keys $spare_flops] {
    set best ""
    set most 0
    dict for {key count} $reset_counts {
        lassign $key domain name
        if {$domain eq $clock && $count > $most} {
            set best $name
            set most $count
        }
    }
    if {$best eq ""} {
        error "no reset net found for the registers of $clock"
    }
    dict set reset_nets $clock [$block findNet $best]
    puts "spare flops of $clock reset by $best, as $most registers are"
}
set scan_enable [$block findNet scan_en]

proc in_channel {x y} {
    foreach box [dict values $::channels] {
        if {[box_contains $box $x $y]} {
            return 1
        }
    }
    return 0
}

proc domain_at {x y} {
    set radius [spare_dbu $::spare_domain_radius]
    foreach clock {clk_fab clk_dl} {
        set count 0
        foreach point [dict get $::registers $clock] {
            lassign $point rx ry
            if {abs($rx - $x) + abs($ry - $y) <= $radius} {
                incr count
            }
        }
        if {$count >= $::spare_domain_threshold} {
            return $clock
        }
    }

    # Leave the flop out where too few registers lie around to have a clock leaf near
    set count 0
    foreach point [dict get $::registers clk_core] {
        lassign $point rx ry
        if {abs($rx - $x) + abs($ry - $y) <= $radius} {
            incr count
        }
    }
    return [expr {$count >= $::spare_domain_threshold ? "clk_core" : ""}]
}

# Lay out one cluster
# Give each cell a role and an index, add ties for the tied inputs at spare_tie_loads a tie, and share the cells
# among spare_rows abutted rows, the widest first into the shortest row
proc cluster_cells {domain} {
    set cells {}
    set tied 0
    if {$domain ne ""} {
        set master [$::db findMaster $::spare_flop]
        for {set i 0} {$i < [dict get $::spare_flops $domain]} {incr i} {
            lappend cells [list flop_$i $master]
            incr tied 3
        }
    }
    foreach {role name count} $::spare_gates {
        set master [$::db findMaster $name]
        if {$master eq "NULL"} {
            error "no spare master $name"
        }
        for {set i 0} {$i < $count} {incr i} {
            lappend cells [list ${role}_$i $master]
            if {$role ne "diode"} {
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                        incr tied
                    }
                }
            }
        }
    }
    set tie_master [$::db findMaster [lindex $::tie_low 0]]
    set ties [expr {int(ceil($tied / double($::spare_tie_loads)))}]
    for {set i 0} {$i < $ties} {incr i} {
        lappend cells [list tie_$i $tie_master]
    }
    set keyed [lmap cell $cells {list [[lindex $cell 1] getWidth] {*}$cell}]
    set widths [lrepeat $::spare_rows 0]
    set rows [lrepeat $::spare_rows {}]
    foreach cell [lsort -integer -decreasing -index 0 $keyed] {
        set shortest 0
        for {set r 1} {$r < $::spare_rows} {incr r} {
            if {[lindex $widths $r] < [lindex $widths $shortest]} {
                set shortest $r
            }
        }
        lset widths $shortest [expr {[lindex $widths $shortest] + [lindex $cell 0]}]
        lset rows $shortest end+1 [lrange $cell 1 2]
    }
    return [list [tcl::mathfunc::max {*}$widths] $rows]
}

# Search spots by distance
# Offsets in sites and rows within spare_shift_max, nearest first, two sites apart to keep the search short
set offsets {}
set reach_sites [expr {int($spare_shift_max / $site_width)}]
set reach_rows [expr {int($spare_shift_max / $row_height)}]
for {set dr -$reach_rows} {$dr <= $reach_rows} {incr dr} {
    for {set ds -$reach_sites} {$ds <= $reach_sites} {incr ds 2} {
        set distance [expr {hypot($ds * $site_width, $dr * $row_height)}]
        if {$distance <= $spare_shift_max} {
            lappend offsets [list $distance $ds $dr]
        }
    }
}
set offsets [lsort -real -index 0 $offsets]

# A footprint is free where each of its rows lies in one row piece and it meets no blockage, fixed cell, spare
# cluster or forbidden box, and lies inside its region if it has one
proc footprint_free {x y width row forbidden region} {
    set box [list $x $y [expr {$x + $width}] [expr {$y + $::spare_rows * $::row_step}]]
    if {$region ne ""} {
        lassign $region rx1 ry1 rx2 ry2
        lassign $box x1 y1 x2 y2
        if {$x1 < $rx1 || $y1 < $ry1 || $x2 > $rx2 || $y2 > $ry2} {
            return 0
        }
    }
    for {set r $row} {$r < $row + $::spare_rows} {incr r} {
        if {![dict exists $::row_pieces $r]} {
            return 0
        }
        set inside 0
        foreach piece [dict get $::row_pieces $r] {
            lassign $piece left right
            if {$x >= $left && $x + $width <= $right} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return 0
        }
    }
    foreach other [concat $::blockages $::obstacles $::spare_boxes $forbidden] {
        if {[boxes_overlap $box $other]} {
            return 0
        }
    }
    return 1
}

proc find_spot {x y width forbidden region} {
    set height [expr {$::spare_rows * $::row_step}]
    set base_site [expr {round(($x - $width / 2.0 - $::core_left) / double($::site_step))}]
    set base_row [expr {round(($y - $height / 2.0 - $::core_bottom) / double($::row_step))}]
    foreach offset $::offsets {
        lassign $offset distance ds dr
        set left [expr {$::core_left + ($base_site + $ds) * $::site_step}]
        set row [expr {$base_row + $dr}]
        set bottom [expr {$::core_bottom + $row * $::row_step}]
        if {[footprint_free $left $bottom $width $row $forbidden $region]} {
            return [list $left $bottom $row]
        }
    }
    return {}
}

# Build one cluster
# Create its cells on their rows, tie the inputs, put the flops on the scan enable and the domain's reset, and
# lock it all
proc build_cluster {name kind domain layout spot} {
    global block spare_tie_loads
    lassign $layout width rows
    lassign $spot left bottom first_row
    set cells {}
    set tied {}
    set ties {}
    set flops {}
    for {set r 0} {$r < [llength $rows]} {incr r} {
        set x $left
        set y [expr {$bottom + $r * $::row_step}]
        set orient [dict get $::row_orients [expr {$first_row + $r}]]
        foreach cell [lindex $rows $r] {
            lassign $cell role master
            set inst [odb::dbInst_create $block $master ${name}_$role]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            set x [expr {$x + [$master getWidth]}]
            switch -glob $role {
                flop_* {
                    lappend flops $inst
                    foreach pin {D SCD CLK} {
                        lappend tied [$inst findITerm $pin]
                    }
                }
                tie_* {
                    lappend ties $inst
                }
                diode_* {
                }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            lappend tied $iterm
                        }
                    }
                }
            }
            lappend cells $inst
        }
    }
    for {set i 0} {$i < [llength $ties]} {incr i} {
        set net [odb::dbNet_create $block ${name}_tie_net_$i]
        [[lindex $ties $i] findITerm [lindex $::tie_low 1]] connect $net
        foreach iterm [lrange $tied [expr {$i * $spare_tie_loads}] [expr {($i + 1) * $spare_tie_loads - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
    }
    foreach flop $flops {
        [$flop findITerm SCE] connect $::scan_enable
        [$flop findITerm RESET_B] connect [dict get $::reset_nets $domain]
    }
    set centre_x [expr {$left + $width / 2.0}]
    set centre_y [expr {$bottom + [llength $rows] * $::row_step / 2.0}]
    lappend ::spare_boxes [list $left $bottom [expr {$left + $width}] [expr {$bottom + [llength $rows] * $::row_step}]]
    lappend ::clusters [list $name $kind $domain $centre_x $centre_y $cells]
}

set spare_boxes {}
set clusters {}

# Measure the standard-cell area of each grid square
# Sample each square on a 20 by 20 grid, and count a sample where it lies on a row and outside the blockages and
# pin channels. The first placement leaves areas empty that repair and the timing-driven placement fill later, so
# the rows decide where clusters go, not the cells placed so far.
set columns [expr {max(1, round([spare_um [expr {$core_right - $core_left}]] / $spare_pitch))}]
set grid_rows [expr {max(1, round([spare_um [expr {$core_top - $core_bottom}]] / $spare_pitch))}]
set pitch_x [expr {($core_right - $core_left) / double($columns)}]
set pitch_y [expr {($core_top - $core_bottom) / double($grid_rows)}]
proc on_rows {x y} {
    set row [expr {int(($y - $::core_bottom) / $::row_step)}]
    if {![dict exists $::row_pieces $row]} {
        return 0
    }
    foreach piece [dict get $::row_pieces $row] {
        lassign $piece left right
        if {$x >= $left && $x < $right} {
            return 1
        }
    }
    return 0
}
set square_free {}
for {set r 0} {$r < $grid_rows} {incr r} {
    for {set c 0} {$c < $columns} {incr c} {
        set free 0
        for {set i 0} {$i < 20} {incr i} {
            for {set j 0} {$j < 20} {incr j} {
                set x [expr {$core_left + ($c + ($i + 0.5) / 20.0) * $pitch_x}]
                set y [expr {$core_bottom + ($r + ($j + 0.5) / 20.0) * $pitch_y}]
                if {![on_rows $x $y] || [in_channel $x $y]} {
                    continue
                }
                set blocked 0
                foreach box $blockages {
                    if {[box_contains $box $x $y]} {
                        set blocked 1
                        break
                    }
                }
                incr free [expr {!$blocked}]
            }
        }
        dict set square_free $c,$r [expr {$free / 400.0}]
    }
}
puts [format "spare grid of %d by %d points, %.1f by %.1f um apart" $columns $grid_rows [spare_um $pitch_x] [spare_um $pitch_y]]

# Place the grid clusters
# The domain decides the number of flops and so the footprint, so settle the domain at the found spot and search
# again if it differs from the one the search assumed
set dropped_empty 0
set dropped_blocked 0
set shifted 0
set forbidden [dict values $channels]
for {set r 0} {$r < $grid_rows} {incr r} {
    for {set c 0} {$c < $columns} {incr c} {
        if {[dict get $square_free $c,$r] < $spare_min_free} {
            incr dropped_empty
            continue
        }
        set x [expr {round($core_left + ($c + 0.5) * $pitch_x)}]
        set y [expr {round($core_bottom + ($r + 0.5) * $pitch_y)}]
        set domain [domain_at $x $y]
        set spot {}
        set reason [format "has no free spot within %.0f um" $spare_shift_max]
        for {set attempt 0} {$attempt < 3} {incr attempt} {
            set layout [cluster_cells $domain]
            set spot [find_spot $x $y [lindex $layout 0] $forbidden ""]
            if {![llength $spot]} {
                break
            }
            lassign $spot left bottom
            set found [domain_at [expr {$left + [lindex $layout 0] / 2}] [expr {$bottom + $spare_rows * $row_step / 2}]]
            if {$found eq $domain} {
                break
            }
            set reason "finds no spot whose domain stays $domain"
            set domain $found
            set spot {}
        }
        if {![llength $spot]} {
            puts [format "spare grid point c%02d r%02d at (%.1f, %.1f) %s, dropped" $c $r [spare_um $x] [spare_um $y] $reason]
            incr dropped_blocked
            continue
        }
        lassign $spot left bottom
        set moved [expr {hypot($left + [lindex $layout 0] / 2.0 - $x, $bottom + $spare_rows * $row_step / 2.0 - $y)}]
        if {[spare_um $moved] > 2 * $site_width + $row_height} {
            incr shifted
        }
        build_cluster [format "%sc%02d_r%02d" $spare_prefix $c $r] grid $domain $layout $spot
    }
}

# Place the channel clusters in the middle of each pin channel
dict for {name box} $channels {
    lassign $box x1 y1 x2 y2
    set layout [cluster_cells ""]
    set spot [find_spot [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [lindex $layout 0] {} $box]
    if {![llength $spot]} {
        error "no free spot for $name in its pin channel"
    }
    build_cluster $name channel "" $layout $spot
}

# Connect the supplies, then keep the gates and ties out of repair
# global_connect skips dont_touch cells, so their supplies go first. The flops stay free for the tree builders.
global_connect
foreach cluster $clusters {
    foreach inst [lindex $cluster 5] {
        if {[[$inst getMaster] getName] ne $spare_flop} {
            $inst setDoNotTouch 1
        }
    }
}

# Record the spares
set records {}
foreach cluster $clusters {
    lassign $cluster name kind domain x y cells
    set entries {}
    foreach inst $cells {
        lassign [$inst getLocation] cx cy
        lappend entries [format {{"name": "%s", "master": "%s", "x": %.3f, "y": %.3f, "orient": "%s"}} \
            [$inst getName] [[$inst getMaster] getName] [spare_um $cx] [spare_um $cy] [$inst getOrient]]
    }
    lappend records [format {{"name": "%s", "kind": "%s", "domain": %s, "x": %.3f, "y": %.3f,%s     "cells": [%s%s]}} \
        $name $kind [expr {$domain eq "" ? "null" : "\"$domain\""}] [spare_um $x] [spare_um $y] "\n" "\n      " \
        [join $entries ",\n      "]]
}
set handle [open $::env(STAGE_DIR)/spares.json w]
puts $handle "\{\n  \"prefix\": \"$spare_prefix\",\n  \"clusters\": \[\n    [join $records ",\n    "]\n  \]\n\}"
close $handle

# Report the clusters
set by_kind {}
set spare_count 0
set spare_area 0.0
foreach cluster $clusters {
    lassign $cluster name kind domain x y cells
    dict incr by_kind "$kind [expr {$domain eq "" ? "no domain" : $domain}]"
    foreach inst $cells {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
        incr spare_count
    }
}
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr placed
    }
}
puts "spare clusters: [llength $clusters], [join [lmap {key count} $by_kind {format "%s %d" $key $count}] {, }]"
puts "spare grid points: $shifted shifted, $dropped_blocked dropped as blocked, $dropped_empty with too little standard-cell area"
puts [format "spare cells: %d, %.0f um2, %.2f%% of %d placed cells" $spare_count $spare_area \
    [expr {100.0 * $spare_count / $placed}] $placed]

# Measure the reach
# Take every logic cell outside the pin channels to its nearest cluster
set centres [lmap cluster $clusters {lrange $cluster 3 4}]
set worst 0.0
set beyond 0
set measured 0
foreach {x y} $logic {
    if {[in_channel $x $y]} {
        continue
    }
    set nearest inf
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $nearest} {
            set nearest $distance
            set where [list $x $y]
        }
    }
    set nearest [spare_um $nearest]
    if {$nearest > $spare_reach} {
        incr beyond
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_at $where
    }
    incr measured
}
puts [format "spare reach: worst %.1f um at (%.1f, %.1f), %d of %d logic cells beyond %.0f um" $worst \
    [spare_um [lindex $worst_at 0]] [spare_um [lindex $worst_at 1]] $beyond $measured $spare_reach]
