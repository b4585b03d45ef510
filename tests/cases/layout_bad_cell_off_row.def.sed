# expect: FAULT: check_placement
0,/^ *- .* + PLACED ( [0-9]* [0-9]*0 ) [A-Z]* ;/s/\(+ PLACED ( [0-9]* [0-9]*\)0 )/\15 )/
