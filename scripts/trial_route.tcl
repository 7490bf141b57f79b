# Global route of a placed layout, before the clock tree, with the flow's
# layer adjustments. It prints the congestion report's totals and exits 1
# when any layer overflows.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "trial_route: cannot run: $name is not set"
    exit 2
  }
  return $::env($name)
}

read_db [setting TRIAL_DB]
source [setting TRIAL_FASTROUTE]
global_route -congestion_report_file [setting TRIAL_CONGESTION] -allow_congestion -verbose

set block [ord::get_db_block]
set markers 0
foreach category [$block getMarkerCategories] {
  incr markers [llength [$category getAllMarkers]]
}
utl::info FLW 961 "trial global route: $markers congestion markers"
exit [expr {$markers > 0}]
