# file: puffin_dts.lef
# part: lef
# expect: pin cand_ready: LEF [('Metal4'
# One pin's shape on Metal4 instead of the DEF's Metal3.
/^ *PIN cand_ready$/,/^ *END cand_ready$/s/LAYER Metal3 ;/LAYER Metal4 ;/
