# expect: loaded routed nets take more than
# The loads of the split's buffers hung back on one routed net, as when the
# split was left out of the search
s/^\(eco_connect .*\) \$eco_net(eco1_fanout_net_[0-9]*)$/\1 $eco_routed(96)/
