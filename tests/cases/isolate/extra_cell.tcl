# One new cell more than the inputs to isolate, left unconnected
odb::dbInst_create $::block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] iso_case_extra
