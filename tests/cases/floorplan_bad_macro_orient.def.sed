# expect: does not face the logic
s/\( fakeram7_128x64 + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/
