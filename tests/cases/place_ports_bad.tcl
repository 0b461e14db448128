# axis_tdata[5]'s port buffer is taken off the register slice and fed through a second
# buffer from a NAND2 whose inputs are open.
set block [ord::get_db_block]
set port_buffer ""
foreach iterm [[[$block findBTerm {axis_tdata[5]}] getNet] getITerms] {
  if { [$iterm isOutputSignal] } {
    set port_buffer [$iterm getInst]
  }
}

set gate [odb::dbInst_create $block [[ord::get_db] findMaster NAND2x1_ASAP7_75t_L] bad_gate]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] bad_buffer]
set gate_net [odb::dbNet_create $block bad_gate_net]
set buffer_net [odb::dbNet_create $block bad_buffer_net]
[$gate findITerm Y] connect $gate_net
[$buffer findITerm A] connect $gate_net
[$buffer findITerm Y] connect $buffer_net
[$port_buffer findITerm A] disconnect
[$port_buffer findITerm A] connect $buffer_net
