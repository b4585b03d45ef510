# check: slvt
# input: partition
# expect: cannot judge
# The DEF ends inside COMPONENTS
/^END COMPONENTS/,$d
