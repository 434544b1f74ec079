# file: puffin_dts.lef
# part: lef
# expect: VDD on ['TopMetal2'], not on TopMetal1 alone
# The VDD straps on the chip grid's layer.
/^ *PIN VDD$/,/^ *END VDD$/s/LAYER TopMetal1 ;/LAYER TopMetal2 ;/
