# Supply connection check

# Load the database
set design [expr { [info exists ::env(SUPPLY_DB)] ? $::env(SUPPLY_DB) : "" }]
if { $design == "" || ![file exists $design] } {
  puts "Supply check: FAIL, no database (SUPPLY_DB '$design')"
  exit 1
}
puts "Supply check: reading $design"
read_db $design
set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "Supply check: FAIL, $design holds no block"
  exit 1
}
set failures 0

# Find the supply nets
set supplies {POWER VDD GROUND VSS}
foreach {type name} $supplies {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    puts "Supply check: FAIL, no $name net"
    incr failures
    continue
  }
  set special [expr { [$net isSpecial] ? "special" : "not special" }]
  puts "Supply check: $name [string tolower [$net getSigType]], $special, [llength [$net getITerms]] pins"
  if { [$net getSigType] != $type || ![$net isSpecial] } {
    puts "Supply check: FAIL, $name is not a special [string tolower $type] net"
    incr failures
  }
}
if { $failures > 0 } {
  puts "Supply check: FAIL ($failures problems)"
  exit 1
}

# List the global connection rules
set rules [$block getGlobalConnects]
foreach rule $rules {
  puts "Supply check: rule [[$rule getNet] getName] on pins '[$rule getPinPattern]'\
    of instances '[$rule getInstPattern]'"
}
puts "Supply check: [llength $rules] global connection rules"

# Check every supply pin of every instance
# A master with no power or no ground terminal fails too, since its cells could not be connected.
set kinds [dict create]
set pins 0
set open {}
set wrong {}
set plain {}
set bare {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { ![info exists terms($master_name)] } {
    set terms($master_name) {}
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if { $type in {POWER GROUND} } {
        lappend terms($master_name) [$mterm getName] $type
      }
    }
  }
  dict incr kinds [expr { [$master isBlock] ? "MEMORY" : [$master getType] }]
  set found {}
  foreach {term type} $terms($master_name) {
    lappend found $type
    incr pins
    set iterm [$inst findITerm $term]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      lappend open "[$inst getName]/$term"
    } elseif { [$net getName] != [dict get $supplies $type] } {
      lappend wrong "[$inst getName]/$term on [$net getName]"
    } elseif { ![$iterm isSpecial] } {
      lappend plain "[$inst getName]/$term"
    }
  }
  if { "POWER" ni $found || "GROUND" ni $found } {
    lappend bare "[$inst getName] ($master_name)"
  }
}

# Report the counts and the faults
set total [llength [$block getInsts]]
puts "Supply check: $total instances,\
  [join [lmap {kind count} [lsort -stride 2 -index 0 $kinds] { expr { "$count [string tolower $kind]" } }] {, }]"
puts "Supply check: $pins supply pins, [llength $open] unconnected, [llength $wrong] on another net,\
  [llength $plain] not special, [llength $bare] instances without a power and a ground terminal"
foreach {label items} [list unconnected $open "on another net" $wrong "not special" $plain \
  "no supply terminal" $bare] {
  foreach item [lrange $items 0 9] {
    puts "Supply check: $label $item"
  }
  if { [llength $items] > 10 } {
    puts "Supply check: $label, [expr { [llength $items] - 10 }] more"
  }
}
if { $total == 0 } {
  puts "Supply check: FAIL, no instance found"
  incr failures
}
incr failures [expr { [llength $open] + [llength $wrong] + [llength $plain] + [llength $bare] }]
if { $failures > 0 } {
  puts "Supply check: FAIL ($failures problems)"
  exit 1
}
puts "Supply check: PASS"
exit 0
