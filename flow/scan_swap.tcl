set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan_replace crashes on this kit, so every DFFHQNx<n> is replaced in the database by SDFHx<n>, which
# stores D on the same QN. SI reads the flop's own output until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^DFFHQN(x\d+)_(\S+)$} [$master getName] -> size suffix] } continue
  set scan_master [$db findMaster SDFH${size}_$suffix]
  if { $scan_master eq "NULL" } {
    utl::error FLW 921 "no scan flop SDFH${size}_$suffix for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if { [dict get $nets QN] eq "NULL" } {
    dict set nets QN [odb::dbNet_create $block "${name}_scan_out"]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  $scan setDoNotTouch $dont_touch
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]
if { $left } {
  utl::error FLW 922 "$left flops have no scan twin"
}
utl::info FLW 923 "$swapped flops swapped for scan flops"
