# Synthesis with clock gating

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Map arrays to registers before the coarse passes
# Yosys's memory passes merge the ports of an array into wider words (a [8][8] array of bytes into two
# words of 256 bits), so its flops took names that sign-off's reading of the RTL gives to other bits.
# Mapped here as sign-off reads them, each word keeps its index.
yosys proc
memory_collect
memory_map
opt_clean

# Coarse and fine synthesis, flat, in the steps of Yosys's synth script without ABC
# Every pass keeps don't-care bits (-keepdc), and the flop pass runs without its SAT step, which
# reasons in two-valued logic. Otherwise a register bit whose written value is constant (the upper
# bits of a slot index that follow from the lane pair) loses its flop, because its reset value is
# undefined, and sign-off's comparison with the RTL finds no partner for it or for the registers
# that it feeds (23 registers on a synthesis without -keepdc).
yosys proc
check
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -mux_undef -mux_bool -undriven -fine -keepdc
memory_map
opt -mux_undef -mux_bool -undriven -fine -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
hierarchy -check
check

chformal -remove
delete t:\$print
renames -wire
opt -purge -keepdc

# Name each flop after the register that it holds
# Naming appends the cell type (count$_DFF_P_), and output nets are renamed later by buffering,
# so the sign-off comparison with the RTL would find no partner for many registers. A one-bit
# register's wire has the name already, so the wire takes a suffix instead.
yosys tee -q -o $::env(RESULTS_DIR)/1_2_flop_names.txt select -list t:\$_*DFF*
set flop_file [open $::env(RESULTS_DIR)/1_2_flop_names.txt]
set flop_lines [split [read $flop_file] "\n"]
close $flop_file
yosys tee -q -o $::env(RESULTS_DIR)/1_2_port_names.txt select -list x:*
set port_file [open $::env(RESULTS_DIR)/1_2_port_names.txt]
set port_names [dict create]
foreach line [split [read $port_file] "\n"] {
  if { [regexp {^[^/]+/(.*)$} $line -> port] } {
    dict set port_names $port 1
  }
}
close $port_file
yosys cd $::env(DESIGN_NAME)
set flop_count 0
set port_count 0
foreach line $flop_lines {
  if { ![regexp {^[^/]+/(.*)(\$_[A-Z0-9_]+)$} $line -> register suffix] } {
    continue
  }
  if { [dict exists $port_names $register] } {
    incr port_count
    continue
  }
  if { [catch { yosys rename "$register$suffix" $register }] } {
    yosys rename $register ${register}_q
    yosys rename "$register$suffix" $register
  }
  incr flop_count
}
yosys cd
puts "Synthesis: $flop_count flops named after their registers, $port_count named after their ports"

# Gate each register group that shares an enable
# Every clock gate is LVT like the rest of the clock tree. The test enable is tied low here
# and moved to scan_mode after the scan-flop swap.
chtype -map ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Map adders, latches and flops
if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge -keepdc
}
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt -keepdc
setundef -zero

# Map logic for the clock period
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
