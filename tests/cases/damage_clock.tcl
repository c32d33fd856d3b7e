# A copy of the layout with one buffer put between the clock port and everything the clock drove.
# Every sink then has a buffer in front, as in a tree, and the insertion delay limit must catch it.
read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]
set port [$block findBTerm clk]
set clock [$port getNet]
set delayed [odb::dbNet_create $block clk_damaged]
$delayed setSigType CLOCK
foreach iterm [$clock getITerms] {
    $iterm disconnect
    $iterm connect $delayed
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] clk_damage_buffer]
[$buffer findITerm A] connect $clock
[$buffer findITerm Y] connect $delayed
set core [$block getCoreArea]
$buffer setLocation [$core xMin] [expr {([$core yMin] + [$core yMax]) / 2}]
$buffer setPlacementStatus PLACED
puts "damage: clk_damage_buffer drives the [llength [$delayed getITerms]] loads of the clock port"
write_db $::env(DAMAGE_OUTPUT)
