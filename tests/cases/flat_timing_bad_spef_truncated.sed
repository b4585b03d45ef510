# The top's SPEF cut off in the middle of its nets: reading it must fail.
# input: TOP_SPEF
# run: func_slow
# expect: syntax error
1000000,$ {
  /^\*RES/,$ d
}
