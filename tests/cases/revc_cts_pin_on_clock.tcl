# Rev C clock tree case: one macro clock pin on the core clock, off its gate

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set macro [$block findInst {u_turn_buffer.g_bank[2].u_sram.u_macro}]
set pin [$macro findITerm clk0]
$pin disconnect
$pin connect [$block findNet clk]
write_db $::env(CASE_OUTPUT)
puts "case: [$macro getName]/clk0 moved to clk"
