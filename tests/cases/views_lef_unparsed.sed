# file: puffin_dts.lef
# part: lef
# expect: line not understood: PROPERTY checked TRUE
# A statement that the check has no form for.
/^ *SIZE /a\
    PROPERTY checked TRUE ;
