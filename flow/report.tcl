# Timing report at the slow and fast corners
set reports $::env(BUILD_DIR)/$report_prefix

# Read the functional constraints again, scan and test inputs held
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Worst and total negative setup slack of each clock at the slow corner
set summary [open $reports.timing.txt w]
foreach clock {core_clk axi_clk} {
  set worst [get_property [lindex [find_timing_paths -path_group $clock -corner slow -path_delay max] 0] slack]
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr failing
  }
  puts $summary [format "setup %s slow: worst slack %.3f ns, tns %.3f ns, %d failing endpoints" $clock $worst $tns $failing]
}
set hold [get_property [lindex [find_timing_paths -corner fast -path_delay min] 0] slack]
puts $summary [format "hold fast: worst slack %.3f ns" $hold]
source flow/reset_report.tcl
reset_tree_report $summary
close $summary
puts [read [set file [open $reports.timing.txt]]][close $file]

# Worst setup paths at the slow corner
tee -quiet -file $reports.setup.rpt {report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3}

# Worst hold paths at the fast corner
tee -quiet -file $reports.hold.rpt {report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3}

# Constraint checks and design rules
tee -quiet -file $reports.checks.rpt {check_setup -verbose}
tee -quiet -append -file $reports.checks.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
