# file: puffin_dts_fast.lib
# part: liberty_fast
# expect: port timings outside the tolerance
# copy: puffin_dts_slow.lib
# The fast view holds the slow corner's timing, as when several corners are
# loaded in the session that writes it.
