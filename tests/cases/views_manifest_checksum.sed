# file: manifest.txt
# part: manifest
# expect: puffin_dts.lef does not match its checksum
# The abstract's checksum no longer matches the file.
/ puffin_dts\.lef$/s/ [0-9a-f]\{64\} / 0000000000000000000000000000000000000000000000000000000000000000 /
