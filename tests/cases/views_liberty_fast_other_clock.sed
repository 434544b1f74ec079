# file: puffin_dts_fast.lib
# part: liberty_fast
# expect: port timings in the view that the layout lacks, such as in trk_valid pclk
# An input's checks related to pclk instead of clk.
/^ *pin("trk_valid") {$/,/^    }$/s/related_pin : "clk";/related_pin : "pclk";/
