+pace_shift=40
