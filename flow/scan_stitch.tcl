set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] == "NULL"} {
    continue
  }
  if {[string match $::env(SCAN_SKIP) [$inst getName]]} {
    utl::error FLW 930 "[$inst getName] is a synchronizer flop with a scan input"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
if {[llength $flops] < $chains} {
  utl::error FLW 931 "[llength $flops] scan flops for $chains chains"
}

# Every chain starts and ends at the west edge, where its ports are: the
# flops are cut into horizontal bands, one a chain, and each chain runs east
# through the lower half of its band and back west through the upper half.
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set band [lrange $flops $first $last]
  set middle [expr {[llength $band] / 2}]
  set outward [lsort -integer -index 1 [lrange $band 0 [expr {$middle - 1}]]]
  set inward [lsort -integer -decreasing -index 1 [lrange $band $middle end]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL"} {
    utl::error FLW 932 "chain $chain has no scan_in or scan_out port"
  }
  set order [concat $outward $inward]
  # SCAN_HEAD_NEAREST: the chain starts at its band's flop nearest the
  # scan_in pin, so that the port's path is short in every mode.
  if {[info exists ::env(SCAN_HEAD_NEAREST)] && $::env(SCAN_HEAD_NEAREST)} {
    set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set head 0
    set best -1
    for {set i 0} {$i < [llength $order]} {incr i} {
      lassign [lindex $order $i] inst x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set head $i
      }
    }
    set order [concat [list [lindex $order $head]] [lreplace $order $head $head]]
  }
  set net [$scan_in getNet]

  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $net
    }
  }

  # the chain's last output takes over the port from its tie-off
  set tied [$scan_out getNet]
  $scan_out connect $net
  if {$tied != "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $tied
  }
  utl::info FLW 933 "scan chain $chain: [llength $band] flops"
}
