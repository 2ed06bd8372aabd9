# spare cells for metal-only changes: one group in every tile of the core that holds rows

# group mix, from the approved list
set spare_mix {
    DFFHQNx1_ASAP7_75t_R 1
    INVx2_ASAP7_75t_L 2
    BUFx4_ASAP7_75t_L 1
    NAND2x1_ASAP7_75t_L 1
    NOR2x1_ASAP7_75t_L 1
    AND2x2_ASAP7_75t_L 1
    OR2x2_ASAP7_75t_L 1
    AOI22x1_ASAP7_75t_L 1
    OAI22x1_ASAP7_75t_L 1
    MAJx2_ASAP7_75t_L 1
    XOR2x1_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L

# free row pieces of the block, rows less the placement blockages, in microns
proc spare_row_pieces {block} {
    set dbu [$block getDefUnits]
    set blocked {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set pieces {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set spans [list [list [$box xMin] [$box xMax]]]
        foreach cut $blocked {
            lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
            if {$cut_y1 <= [$box yMin] || $cut_y0 >= [$box yMax]} {
                continue
            }
            set kept {}
            foreach span $spans {
                lassign $span x0 x1
                if {$cut_x0 > $x0} {
                    lappend kept [list $x0 [expr {min($x1, $cut_x0)}]]
                }
                if {$cut_x1 < $x1} {
                    lappend kept [list [expr {max($x0, $cut_x1)}] $x1]
                }
            }
            set spans $kept
        }
        foreach span $spans {
            lassign $span x0 x1
            if {$x1 > $x0} {
                lappend pieces [list [expr {double($x0) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                    [expr {double($x1) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            }
        }
    }
    return $pieces
}

# The flops join the clock net that clocks most of their tile's registers, so that the tree builder
# balances them with their neighbours and a change needs no clock rewiring. The gates and tie cells
# are dont_touch. The flops are not, since a dont_touch flop stops the tree builder.
proc insert_spares {pitch row_share clock_nets} {
    global spare_mix spare_tie
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set core_x0 [expr {double([$core xMin]) / $dbu}]
    set core_y0 [expr {double([$core yMin]) / $dbu}]
    set core_w [expr {double([$core dx]) / $dbu}]
    set core_h [expr {double([$core dy]) / $dbu}]
    set columns [expr {max(1, round($core_w / $pitch))}]
    set rows [expr {max(1, round($core_h / $pitch))}]
    set tile_w [expr {$core_w / $columns}]
    set tile_h [expr {$core_h / $rows}]
    set pieces [spare_row_pieces $block]

    # registers per clock net and tile
    set clock_count [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isClocked]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni $clock_nets} {
                continue
            }
            lassign [$inst getLocation] x y
            set column [expr {int((double($x) / $dbu - $core_x0) / $tile_w)}]
            set row [expr {int((double($y) / $dbu - $core_y0) / $tile_h)}]
            dict incr clock_count "$column $row [$net getName]"
        }
    }

    set tie_master [[ord::get_db] findMaster $spare_tie]
    set groups 0
    set cells 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x0 [expr {$core_x0 + $column * $tile_w}]
            set y0 [expr {$core_y0 + $row * $tile_h}]
            set x1 [expr {$x0 + $tile_w}]
            set y1 [expr {$y0 + $tile_h}]

            # the tile's row area and its centre
            set area 0.0
            set sum_x 0.0
            set sum_y 0.0
            set inside {}
            foreach piece $pieces {
                lassign $piece px0 py0 px1 py1
                set cx0 [expr {max($px0, $x0)}]
                set cx1 [expr {min($px1, $x1)}]
                set cy0 [expr {max($py0, $y0)}]
                set cy1 [expr {min($py1, $y1)}]
                if {$cx1 <= $cx0 || $cy1 <= $cy0} {
                    continue
                }
                set piece_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
                set area [expr {$area + $piece_area}]
                set sum_x [expr {$sum_x + $piece_area * ($cx0 + $cx1) / 2}]
                set sum_y [expr {$sum_y + $piece_area * ($cy0 + $cy1) / 2}]
                lappend inside [list $cx0 $cy0 $cx1 $cy1]
            }
            if {$area < $row_share * $tile_w * $tile_h} {
                continue
            }
            set centre_x [expr {$sum_x / $area}]
            set centre_y [expr {$sum_y / $area}]

            # nearest point of the tile's rows to that centre
            set best ""
            foreach piece $inside {
                lassign $piece px0 py0 px1 py1
                set near_x [expr {min(max($centre_x, $px0), $px1 - 2.0)}]
                set distance [expr {abs($near_x - $centre_x) + abs($py0 - $centre_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $near_x $py0]
                }
            }
            lassign $best distance place_x place_y
            set location [list [expr {round($place_x * $dbu)}] [expr {round($place_y * $dbu)}]]

            # clock of the tile, or of the block where the tile has no registers
            set clock [lindex $clock_nets 0]
            set most -1
            foreach net $clock_nets {
                set key "$column $row $net"
                set count [expr {[dict exists $clock_count $key] ? [dict get $clock_count $key] : 0}]
                if {$count > $most} {
                    set most $count
                    set clock $net
                }
            }
            set clock_net [$block findNet $clock]

            set prefix spare_${column}_${row}
            set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
            set tie_net [odb::dbNet_create $block ${prefix}_low]
            [$tie findITerm L] connect $tie_net
            $tie setLocation {*}$location
            $tie setPlacementStatus PLACED
            $tie setDoNotTouch 1
            foreach {master_name count} $spare_mix {
                set master [[ord::get_db] findMaster $master_name]
                regexp {^([A-Za-z0-9]+?)x} $master_name -> kind
                for {set index 0} {$index < $count} {incr index} {
                    set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $kind]_$index]
                    foreach iterm [$inst getITerms] {
                        set mterm [$iterm getMTerm]
                        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                            continue
                        }
                        if {[$mterm getSigType] eq "CLOCK" || [$iterm isClocked]} {
                            $iterm connect $clock_net
                        } else {
                            $iterm connect $tie_net
                        }
                    }
                    $inst setLocation {*}$location
                    $inst setPlacementStatus PLACED
                    if {![$master isSequential]} {
                        $inst setDoNotTouch 1
                    }
                    incr cells
                }
            }
            $tie_net setDoNotTouch 1
            puts [format "spares: group %s at %.2f %.2f, tile row area %.0f um2, flop on %s" \
                $prefix $place_x $place_y $area $clock]
            incr groups
        }
    }
    puts "spares: $groups groups, $cells cells, tiles $columns x $rows of [format %.2f $tile_w] x [format %.2f $tile_h] um"
}
