# The wire to the top's phy0_cmd_valid pin given 400 kOhm, as if routed far
# away: the path to that PHY pin must miss setup.
# input: TOP_SPEF
# run: func_slow
# expect: phy0_ to setup
/^\*P phy0_cmd_valid /,/^\*END/{
  /^\*RES/,/^\*END/s/^\([0-9][0-9]* [^ ]* [^ ]*\) .*/\1 400000/
}
