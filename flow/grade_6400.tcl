# The DDR5-5600 grade's settings close the 0.625 ns memory clock as they stand (run grade-1: +3.2 ps of setup at SS
# and +12.1 ps of hold at FF on the flow's extraction), so this grade changes none of them. A setting that must
# differ goes here with its reason, since flow/settings.tcl reads this file last.
