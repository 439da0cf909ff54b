# Settings of the DDR5-6400 grade, whose memory clock runs at 0.625 ns (constraints/grade.sdc); flow/settings.tcl
# sources this file last when the flow's environment names the grade. Each differs from the DDR5-5600 grade's value
# for the reason given beside it.
