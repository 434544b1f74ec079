# file: puffin_dts_shift.sdc
# part: manifest
# expect: puffin_dts_shift.sdc is missing
# remove: yes
# The shift mode's constraints are left out of the hand-off.
