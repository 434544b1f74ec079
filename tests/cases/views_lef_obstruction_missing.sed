# file: puffin_dts.lef
# part: lef
# expect: no obstruction over the whole block on TopMetal1
# TopMetal1 left open over the block.
/^ *OBS$/,/^ *END$/{
/LAYER TopMetal1 ;/,+1d
}
