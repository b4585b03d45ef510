# expect: is not placed
0,/^ *- .* + PLACED ( [0-9]* [0-9]* ) [A-Z]* ;/s/+ PLACED ( [0-9]* [0-9]* ) [A-Z]* ;/+ UNPLACED ;/
