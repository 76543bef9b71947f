# a drop in the cycle of the clear-on-read is lost with the clear
159s/^\( *hold_overflow_seen <= \)(hold_overflow_seen && !(waiting && is_status && init_done)) || hold_overflow;$/\1(hold_overflow_seen || hold_overflow) \&\& !(waiting \&\& is_status \&\& init_done);/
