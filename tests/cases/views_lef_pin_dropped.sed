# file: puffin_dts.lef
# part: lef
# expect: 1 pins of the netlist not in the LEF, such as trk_valid
# A port of the netlist without a pin in the abstract.
/^ *PIN trk_valid$/,/^ *END trk_valid$/d
