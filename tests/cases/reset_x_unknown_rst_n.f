+unknown_reset=rst_n
