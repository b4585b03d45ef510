# The power report cut off in the middle of a row
# input: power
# expect: cannot judge
150000 s/\t[^\t]*\t[^\t]*$//
150001,$ d
