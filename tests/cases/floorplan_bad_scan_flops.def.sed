# expect: plain DFFHQN flops outside the clock dividers
s/ SDFHx\([123]\)_ASAP7_75t_/ DFFHQNx\1_ASAP7_75t_/
