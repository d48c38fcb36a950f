# the window gate's copy regional_gate_8 takes its enable through a buffer from the window acknowledge register,
# and the drain gate's copy regional_gate_10 through a buffer from the axil_wvalid port
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set register [$block findInst {u_window/win_acc_ack$_SDFF_PN0_}]
set sources [list regional_gate_8 [[$register findITerm QN] getNet] \
  regional_gate_10 [[$block findBTerm axil_wvalid] getNet]]
foreach {name source} $sources {
  set enable [[$block findInst $name] findITerm ENA]
  $enable disconnect
  set buffer [odb::dbInst_create $block $master ${name}_rewired]
  [$buffer findITerm A] connect $source
  set net [odb::dbNet_create $block ${name}_rewired]
  [$buffer findITerm Y] connect $net
  $enable connect $net
}
