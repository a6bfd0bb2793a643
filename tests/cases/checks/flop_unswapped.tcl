# Put back the DFFHQN of one flop inside a chain, as if the scan swap had left it
read_db build/flow/results/asap7/prasiolite_uci/base/3_4_place_resized.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find a scan flop whose SI is fed by another scan flop
set target ""
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
      set target $inst
    }
  }
  if { $target != "" } {
    break
  }
}
if { $target == "" } {
  error "no scan flop fed by another"
}

# Replace it by the DFFHQN of the same drive and Vt, with its supplies
regexp {^SDFHx([1-4])_ASAP7_75t_(\w+)$} [[$target getMaster] getName] -> drive vt
set master [$db findMaster DFFHQNx[expr { min($drive, 3) }]_ASAP7_75t_$vt]
set name [$target getName]
set location [$target getLocation]
set orient [$target getOrient]
set nets {}
foreach pin {D CLK QN} {
  dict set nets $pin [[$target findITerm $pin] getNet]
}
odb::dbInst_destroy $target
set inst [odb::dbInst_create $block $master $name]
$inst setOrient $orient
$inst setLocation {*}$location
$inst setPlacementStatus PLACED
dict for {pin net} $nets {
  [$inst findITerm $pin] connect $net
}
global_connect
write_db build/checks/bad/flop_unswapped.odb
puts "written flop_unswapped.odb: $name is [$master getName]"
