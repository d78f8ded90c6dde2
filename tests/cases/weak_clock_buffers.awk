# Swap the large buffers of one clock's tree for the smallest in a DEF
# The clock, the large masters and the small one are given as -v clock=NAME,
# -v strong="MASTER ..." and -v weak=MASTER.
BEGIN { split(strong, masters, " "); for (i in masters) large[masters[i]] = 1 }
$1 == "-" && $2 ~ ("^clkbuf_.*" clock "$") && ($3 in large) { sub(" " $3 " ", " " weak " ") }
{ print }
