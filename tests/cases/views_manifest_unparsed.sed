# file: manifest.txt
# part: manifest
# expect: line not understood: signed-off yes
# A line that the manifest has no form for.
/^commit /a\
signed-off yes
