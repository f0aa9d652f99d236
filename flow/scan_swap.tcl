# Scan flops: every flop becomes its scan twin, with SE on scan_en and SI left open until stitching

set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 20 "no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    continue
  }
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    continue
  }
  set twin_name [scan_twin $master_name]
  if {$twin_name eq ""} {
    utl::error FLW 21 "[$inst getName] ($master_name) has no scan twin"
  }
  set twin [[ord::get_db] findMaster $twin_name]

  # odb swaps only between equal pin sets, so we rebuild the instance under its own name.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}
utl::info FLW 22 "swapped $swapped flops for scan flops"

# Clock gates take scan_en as their test enable
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set se [$inst findITerm SE]
  if {[$se getNet] ne $scan_en} {
    $se disconnect
    $se connect $scan_en
    incr gates
  }
}
utl::info FLW 23 "rewired the test enable of $gates clock gates to scan_en"
