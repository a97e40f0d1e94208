# ---------------------------------------------------------------------------
# route.tcl                Antenna repair and detailed route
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

# Figures that the final stage's report carries on
set summary [open $report_dir/5_2_summary.txt w]
puts $summary "overflow $overflow $overflow_h $overflow_v"
puts $summary "hold_repair $hold_repair"
puts $summary "violations $violations"
puts $summary "antennas $antennas"
close $summary

