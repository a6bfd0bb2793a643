# Check that every clock pin of a register, clock gate or memory is connected
# Run: CLOCK_PINS_DB=<database> openroad -no_splash -exit scripts/check_clock_pins.tcl
# A clock gate clone whose CLK pin was left unconnected after the tree left 22 registers without a
# clock in run route-06, and only sign-off's equiv and rtl checks found it.

if { ![info exists ::env(CLOCK_PINS_DB)] } {
  puts "Clock pins: FAIL, CLOCK_PINS_DB is not set"
  exit 1
}
read_db $::env(CLOCK_PINS_DB)
set block [ord::get_db_block]
set checked 0
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getIoType] != "INPUT" } {
      continue
    }
    set name [$mterm getName]
    if { [$mterm getSigType] != "CLOCK" && $name ni {CLK clk rclk wclk} } {
      continue
    }
    incr checked
    if { [$iterm getNet] == "NULL" } {
      lappend open "[$inst getName]/$name"
    }
  }
}
puts "Clock pins: $checked clock pins, [llength $open] unconnected"
foreach pin [lrange $open 0 19] {
  puts "Clock pins: unconnected $pin"
}
if { $checked == 0 || [llength $open] > 0 } {
  puts "Clock pins: FAIL"
  exit 1
}
puts "Clock pins: pass"
