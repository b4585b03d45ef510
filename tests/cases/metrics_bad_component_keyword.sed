# check: channels
# input: top
# expect: cannot judge
# A component with a keyword the reader does not know
/^ *- u_channel2 /s/ ;$/ + ROUTEHALO 1000 M1 M5 ;/
