# check: slvt
# input: partition
# expect: metrics slvt: FAIL
# Every RVT logic cell of the partition becomes its SLVT twin
/^ *- /s/\(_ASAP7_75t_\)R /\1SL /
