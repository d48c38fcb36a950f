# the enable of drain stall stage 0's gate, a gate below the drain's regional gate, is taken through a buffer
# from the axil_wvalid port
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set enable [[$block findInst {u_drain/g_stall\[0\].u_stage_gate/u_icg}] findITerm ENA]
$enable disconnect
set buffer [odb::dbInst_create $block $master second_rewired]
[$buffer findITerm A] connect [[$block findBTerm axil_wvalid] getNet]
set net [odb::dbNet_create $block second_rewired]
[$buffer findITerm Y] connect $net
$enable connect $net
