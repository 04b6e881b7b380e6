# Scan flops: every rising-edge flop becomes the scan flop of the same drive and name, with its
# scan enable on test_scan_en. The chains are stitched after global placement. The scan flops have
# only QN, like the plain flops that synthesis leaves, so every connection carries over. The
# database cannot swap masters with more pins, so each flop is made anew.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm test_scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[string match DFF* $master] || [string match DH* $master] || [string match DL* $master]} {
    error "[$inst getName] ($master) has no scan twin"
  }
}
puts "Scan: $swapped flops swapped"
