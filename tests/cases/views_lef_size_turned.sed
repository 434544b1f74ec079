# file: puffin_dts.lef
# part: lef
# expect: against the DEF's die
# Width and height swapped, as for a block turned by 90 degrees.
s/^\( *SIZE \)\([0-9.]*\) BY \([0-9.]*\) ;/\1\3 BY \2 ;/
