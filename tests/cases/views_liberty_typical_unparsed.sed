# file: puffin_dts_typical.lib
# part: liberty_typical
# expect: syntax error
# A Liberty statement cut short.
/^ *nom_voltage /a\
  default_max_transition :
