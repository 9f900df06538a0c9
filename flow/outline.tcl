set utilization 0.63
set aspect_ratio 1.6
set margin 1.08
# The floorplan's repair sizes cells up by about 1.2% of the scan netlist's area.
set sizing_allowance 0.012

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_of {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# NETLIST AREA
# Flops are counted at the size of the SDFH that the scan swap puts in their place.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} [$master getName] -> drive vt]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "no scan flop SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
        }
        set scan_area [expr {$scan_area + [area_of $scan_master] - [area_of $master]}]
        incr flops
    }
}
set sizing_area [expr {$sizing_allowance * ($cell_area + $scan_area)}]
set total [expr {$cell_area + $scan_area + $sizing_area + $macro_area}]

# OUTLINE
# Height in whole rows and width in whole sites, as close to the ratio as the grid allows.
set site NULL
foreach library [$db getLibs] {
    if {[$library findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$library findSite $::env(PLACE_SITE)]
    }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set core_target [expr {$total / $utilization}]
set rows [expr {round(sqrt($core_target / $aspect_ratio) / $row_height)}]

# The root memories can only stand upright, since the router reaches their
# pins only along M4 from outside the long edge. A core lower than a macro
# takes the macro's height in whole rows, and the width keeps the utilization.
set macro_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
    }
}
set rows [expr {max($rows, int(ceil($macro_height / $row_height)))}]
set height [expr {$rows * $row_height}]
set sites [expr {round($core_target / $height / $site_width)}]
set width [expr {$sites * $site_width}]

# FROZEN OUTLINE
# The outline was frozen with the RTL and is held in the sign-off limits
# (die_area_um2). Later netlists only report their own derivation beside it,
# so that a small RTL change cannot move the macros, pins and grid. A level
# gives its own frozen rows and sites in OUTLINE_FROZEN, or "derived" before
# its outline is frozen.
set frozen {630 5042}
if {[info exists ::env(OUTLINE_FROZEN)]} {
    set frozen $::env(OUTLINE_FROZEN)
}
set derived_rows $rows
set derived_sites $sites
if {$frozen ne "derived"} {
    lassign $frozen rows sites
}
set height [expr {$rows * $row_height}]
set width [expr {$sites * $site_width}]

set core_right [expr {$margin + $width}]
set core_top [expr {$margin + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_right + $margin}] [expr {$core_top + $margin}]]

set report [open $::env(REPORTS_DIR)/outline.rpt w]
puts $report [format "standard cells after synthesis  %10.0f um2" $cell_area]
puts $report [format "SDFH over DFFHQN, %d flops  %10.0f um2" $flops $scan_area]
puts $report [format "sizing in the floorplan repair  %10.0f um2" $sizing_area]
puts $report [format "macros                          %10.0f um2" $macro_area]
puts $report [format "total                           %10.0f um2" $total]
puts $report [format "core at %.0f%%                     %10.0f um2" [expr {100 * $utilization}] $core_target]
puts $report [format "tallest macro                   %10.3f um" $macro_height]
puts $report [format "derived core %d rows by %d sites, %.0f um2" $derived_rows $derived_sites \
    [expr {$derived_rows * $row_height * $derived_sites * $site_width}]]
puts $report [format "frozen core %d rows by %d sites, %.3f by %.3f um, ratio %.3f" $rows $sites $width $height [expr {$width / $height}]]
puts $report [format "utilization of the frozen core  %10.1f %%" [expr {100 * $total / ($width * $height)}]]
puts $report "CORE_AREA $::env(CORE_AREA)"
puts $report "DIE_AREA $::env(DIE_AREA)"
close $report
puts "Outline: core $::env(CORE_AREA), die $::env(DIE_AREA)"
