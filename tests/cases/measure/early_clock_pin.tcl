read_db $::env(SOURCE_DB)

# read clock of the link 0 header macro moved to the root of the core tree
set block [ord::get_db_block]
set clock [[$block findInst {gen_link\[0\].u_hdr_ram.u_macro}] findITerm rclk]
$clock disconnect
$clock connect [[$block findBTerm clk_core] getNet]

write_db $::env(EDITED_DB)
