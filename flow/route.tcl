# ---------------------------------------------------------------------------
# route.tcl                Detailed route, fill, extraction, final figures
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_timing_views {WC BC}
open_database $build_dir/5_1_global_route.odb

set ::clock_tree_built 1
read_constraints constraints/fme_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

set summary [open $report_dir/5_1_summary.txt]
set summary_text [read $summary]
close $summary
if {![regexp {overflow (\d+) (\d+) (\d+)} $summary_text -> overflow overflow_h overflow_v] ||
    ![regexp {hold_repair ([^\n]+)} $summary_text -> hold_repair]} {
    error "$report_dir/5_1_summary.txt holds no overflow or hold repair line"
}

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# The kit's LEF carries no antenna rules, so this normally finds nothing.
# It stays for a technology LEF that has them.
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# The router stops after 30 iterations, so that a few stubborn tiles end
# the stage with a count of violations rather than hold it for hours.
detailed_route -save_guide_updates -verbose 1 -droute_end_iter 30 \
    -output_drc $report_dir/5_2_route_drc.rpt -output_maze $build_dir/5_2_maze.log
set violations [drt::detailed_route_num_drvs]

check_antennas -report_file $report_dir/5_2_antennas.rpt
set antennas [ant::antenna_violation_count]

write_db $build_dir/5_route.odb

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires around them. A gap takes fillers of its neighbours'
# Vt, whose implant they continue, so every flavour is offered.
set fillers {}
foreach vt $vt_flavours {
    lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} { error "$net: the grid has unconnected shapes" }
}

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

# The database and DEF are written first, because extraction drops the
# router's patches. The kit's rules hold one process corner, so the one
# SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

foreach corner {WC BC} {
    read_spef -corner $corner $build_dir/6_final.spef
}
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set report [open $report_dir/6_final.rpt w]
proc note {text} {
    global report
    puts $text
    puts $report $text
}

note [format "global route overflow %d (horizontal %d, vertical %d)" $overflow $overflow_h $overflow_v]
note [format "detailed route violations %d, antenna violations %d" $violations $antennas]
note "hold repair at global route $hold_repair"

foreach {corner process side check} {WC SS max setup BC FF min hold} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    note [format "%s at %s, extracted: WNS %.1f ps, TNS %.1f ps" $check $process $worst $total]
}

set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
note [format "cells %d, %.0f um2; macros %.0f um2; core %.0f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

report_checks -path_delay max -scenes WC -group_path_count 1 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/6_final_setup_ss.rpt
report_checks -path_delay min -scenes BC -group_path_count 1 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/6_final_hold_ff.rpt

save_image -resolution 0.15 $report_dir/6_final.png
