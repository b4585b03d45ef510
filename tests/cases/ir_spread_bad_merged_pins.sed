# The nine VDD straps of the partition merged back into one rectangle
# input: lef
# expect: via columns of the partition's grid, not one strap
/^  PIN VDD$/,/^  END VDD$/ {
  s/^        RECT  44\.712 1\.071 44\.832 195\.489 ;$/        RECT  1.512 1.071 44.832 195.489 ;/
  /RECT  1\.512 1\.071 44\.832 /!{
    /^ *RECT /d
  }
}
