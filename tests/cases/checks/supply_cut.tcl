# Open the VDD pin of one buffer and the VSS pin of one memory, and add a buffer without supplies
read_db build/flow/results/asap7/prasiolite_uci/base/3_4_place_resized.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Disconnect one supply pin of a scan input buffer and of a memory
set cell [$block findInst scan_buffer_scan_in0]
[$cell findITerm VDD] disconnect
set memory [$block findInst u_polar.u_llr_mem_2.u_macro]
[$memory findITerm VSS] disconnect

# Add a buffer on a new net, with no global connection run after it
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] supply_cut_buffer]
$buffer setLocation {*}[$cell getLocation]
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect [odb::dbNet_create $block supply_cut_net]
write_db build/checks/bad/supply_cut.odb
puts "written supply_cut.odb: [$cell getName]/VDD and [$memory getName]/VSS open, supply_cut_buffer added"
