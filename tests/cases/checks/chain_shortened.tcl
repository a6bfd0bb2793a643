# Bypass the second flop of chain 3: its successor's SI takes the net that fed its SI
read_db build/flow/results/asap7/prasiolite_uci/base/3_4_place_resized.odb
set block [ord::get_db_block]

# Find the flop whose SI is on a net
proc scan_load { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SI" } {
      return [$iterm getInst]
    }
  }
  error "no SI on [$net getName]"
}

# Step over the buffer at the scan input's pin
set port_net [[$block findBTerm {scan_in[3]}] getNet]
set buffer [[lindex [$port_net getITerms] 0] getInst]
set first [scan_load [[$buffer findITerm Y] getNet]]
set second_net [[$first findITerm QN] getNet]
set second [scan_load $second_net]
set third [scan_load [[$second findITerm QN] getNet]]
set third_si [$third findITerm SI]
$third_si disconnect
$third_si connect $second_net
puts "bypassed [$second getName] between [$first getName] and [$third getName]"
write_db build/checks/bad/chain_shortened.odb
puts "written chain_shortened.odb"
