# expect: is on no net, not VSS
/^SPECIALNETS/,/^END SPECIALNETS/s/( \* VSS )//
