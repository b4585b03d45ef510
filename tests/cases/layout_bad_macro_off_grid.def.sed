# expect: is off the site and row grid
s/\( fakeram7_128x64 + FIXED ( [0-9]*\)0 \([0-9]* )\)/\15 \2/
