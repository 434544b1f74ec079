+unknown_reset=presetn
