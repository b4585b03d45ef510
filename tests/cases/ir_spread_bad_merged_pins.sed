# The nine VDD straps of the partition merged back into one rectangle
# input: lef
# expect: via columns of the partition's grid, not one strap
/^  PIN VDD$/,/^  END VDD$/ {
  /^ *RECT /{
    x
    /^merged$/{
      x
      d
    }
    s/.*/merged/
    x
    s/^\( *RECT \).*$/\1 1.08 1.071 48.168 195.489 ;/
  }
}
