# check: channels
# input: top
# expect: metrics channels: FAIL
# u_channel1 moves 5 um east (from x 63.504 um), so its channel to u_channel0
# widens from 10.4 to 15.4 um
/^ *- u_channel1 /s/( 63504 /( 68504 /
