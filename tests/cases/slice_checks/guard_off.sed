# The slice's checks as if each had seen its reset from the start
s/^\( *bit seen = 1'b\)0;$/\11;/
