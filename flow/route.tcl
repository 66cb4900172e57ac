source flow/common.tcl
source flow/routing.tcl

open_stage global_route
set ::clock_tree_built 1
read_constraints $func_sdc

# FILL
# Decap and fill cells go in ahead of detailed routing, so the router sees
# their pins and obstructions.
filler_placement -verbose $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
# The guides of the global route stage are kept in the database. The router
# runs until it leaves no marker or reaches its pass limit.
set_routing_resources
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -or_seed 1 \
  -verbose 1
check_antennas -report_file $report_dir/route_antenna.rpt

# REPORTS
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set channel [open $report_dir/route_drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "detailed route: $markers markers"
save_stage route
