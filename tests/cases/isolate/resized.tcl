# A released BUFx2 given the BUFx4 master
source [file join [file dirname [info script]] released.tcl]
set inst [released_buffer]
if { ![$inst swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]] } {
  error "isolate case: BUFx4_ASAP7_75t_R does not fit [$inst getName]"
}
