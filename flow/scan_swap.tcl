# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the plain flops; the synchronizers' DFFASRHQN cells stay as they are
set plain {}
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} $name]} {
    lappend plain $inst
  } elseif {[regexp {^DFFASRHQN} $name]} {
    incr kept
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    error "Scan swap: $name on [$inst getName] has no scan twin"
  }
}
puts "Scan swap: [llength $plain] flops to swap, $kept synchronizer flops kept out"

# Replace each by the SDFH of its size under the same name. SDFH has only QN, with QN = !D
# like DFFHQN, so the functional polarity holds and every shift stage inverts.
foreach inst $plain {
  set name [$inst getName]
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
}
puts "Scan swap: done, scan_en drives [llength [$scan_enable getITerms]] pins"
