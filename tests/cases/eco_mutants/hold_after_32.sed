# the crossing is held after 32 cycles of a waiting slice access
181s/^\( *assign hold_updates = wait_count\)\[6\];$/\1[5];/
