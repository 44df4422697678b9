# Plain functional flop in the top

# Turn the first flop of the outer stage's slot release back into a plain
# flop, as a synchronizer pattern that matched it would leave it.
# scripts/check_floorplan_top.tcl must fail on scan/flops.
set plain_count 0
foreach inst [$block getInsts] {
  if {$plain_count == 0 && [string match *stage_release_valid* [$inst getName]] && [scan_is_flop $inst]} {
    set name [$inst getName]
    set master [regsub {^SDFHx([123])_} [[$inst getMaster] getName] {DFFHQNx\1_}]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $term] connect $net
      }
    }
    puts "scan_flop_plain: $name is a plain $master"
    incr plain_count
  }
}
if {$plain_count == 0} {
  error "scan_flop_plain: no scan flop of the slot release found"
}
