# Antenna repair on the global routes

repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement
check_antennas

# Detailed routing starts only from a global route within the adjusted
# capacity. An empty incremental session reroutes what the repairs and the
# diodes left over capacity. The route keeps its overflow as markers in the
# database, so the markers of earlier routes are cleared first, and any
# that the last route leaves stop the flow.
set block [ord::get_db_block]
set final_report $::env(REPORTS_DIR)/congestion_final.rpt
file delete -force $final_report
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
global_route -start_incremental
global_route -end_incremental -congestion_report_file $final_report
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL" && [$category getMarkerCount] > 0} {
  utl::error FLW 950 "global routing ends with [$category getMarkerCount] places over the adjusted capacity,\
    see $final_report; detailed routing is not started"
}
puts "global routing ends within the adjusted capacity"
