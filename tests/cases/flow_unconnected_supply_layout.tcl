# Fault: a buffer whose power pin sits on the ground net
# Expected error: supply pins are unconnected

set block [ord::get_db_block]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] fault_buffer]
[$buffer findITerm VDD] connect [$block findNet VSS]
