# Rev C clock tree case: one port gate moved far from its pin

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set gate [$block findInst {lanes[1].u_beam_lane.u_coef_bank.u_sram.u_port1_gate.u_cell}]
lassign [$gate getLocation] x y
$gate setPlacementStatus PLACED
$gate setLocation $x [expr {$y - 200000}]
write_db $::env(CASE_OUTPUT)
puts "case: [$gate getName] moved 200 um south"
