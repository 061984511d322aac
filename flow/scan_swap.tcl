set db [ord::get_db]
set block [ord::get_db_block]

# Every flop is replaced by its scan twin, named sg13g2_s<name>, with the same pins but for
# SCD and SCE, which the stitch after the first placement connects. The masters' pins differ,
# so a new instance takes over the old one's connections and name.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^sg13g2_(df)} [$master getName] {sg13g2_s\1} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    lappend missing [$master getName]
    continue
  }

  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

if {[llength $missing]} {
  utl::error FLW 10 "No scan twin for [lsort -unique $missing]."
}
utl::info FLW 11 "Swapped $swapped flops for scan flops."
