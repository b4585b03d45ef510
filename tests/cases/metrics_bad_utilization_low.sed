# check: utilization
# input: partition
# expect: metrics utilization: FAIL 3
# The scan flops are taken out, about a third of the cell area: each becomes a
# filler, which the figure leaves out, so the COMPONENTS count still matches.
# The routed partition stands near 60%, itself a miss, so the case looks for
# a figure in the thirties.
/^ *- /s/ SDFH[^ ]*_ASAP7_75t_\([LRS]*\) / FILLERxp5_ASAP7_75t_\1 /
