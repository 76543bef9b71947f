# a granted request kept waiting, so the host port takes it again
s/^\( *end else if (\)at_once || grant\() begin\)$/\1at_once\2/
