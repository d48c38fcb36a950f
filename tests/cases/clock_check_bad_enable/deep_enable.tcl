# five buffers between the window gate's enable register and its ENA pin, six gates in all with the
# register's inverter
set block [ord::get_db_block]
set gate [$block findInst u_clocking/u_win_gate/u_clock_gate/u_icg]
set enable [$gate findITerm ENA]
set net [$enable getNet]

# the chain starts at the inverter's output, ahead of the buffers that timing repair may have put on the enable
while {[set driver [$net getFirstOutput]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
  set net [[[$driver getInst] findITerm A] getNet]
}

set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
$enable disconnect
for {set k 0} {$k < 5} {incr k} {
  set buffer [odb::dbInst_create $block $master deep_enable_$k]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block deep_enable_$k]
  [$buffer findITerm Y] connect $net
}
$enable connect $net
