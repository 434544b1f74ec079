# file: puffin_dts_slow.lib
# part: liberty_slow
# expect: 1 netlist ports not in the view, such as pready
# An output of the netlist missing from the slow view.
/^ *pin("pready") {$/,/^    }$/d
