# The slice's checks as if each had seen its reset from the start
s/bit seen_reset = 1'b0;/bit seen_reset = 1'b1;/
