set db [ord::get_db]
set block [ord::get_db_block]

# plain flop to scan twin, in every threshold flavour
set twins [dict create]
foreach pair $::env(SCAN_FLOP_PAIRS) {
  lassign [split $pair :] plain scan
  dict set twins $plain $scan
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable == "NULL"} {
  utl::error FLW 920 "scan_en drives nothing"
}

# Each flop is rebuilt as its scan twin under the same name, because the two
# masters differ in pins. The synchronizers stay plain.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF\w*?)_(ASAP7_75t_\w+)$} $master -> kind flavour]} {
    continue
  }
  set name [$inst getName]
  if {[string match $::env(SCAN_SKIP) $name]} {
    incr kept
    continue
  }
  if {![dict exists $twins $kind]} {
    utl::error FLW 921 "$name ($master) has no scan twin"
  }
  set twin [$db findMaster [dict get $twins $kind]_$flavour]
  set scan [odb::dbInst_create $block $twin "${name}_scan_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  set group [$inst getGroup]
  if {$group != "NULL"} {
    $group addInst $scan
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
utl::info FLW 922 "scan swap: $swapped flops swapped, $kept synchronizer flops kept plain"
