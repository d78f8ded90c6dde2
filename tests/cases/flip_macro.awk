# Flip a macro from N to FS in a placed DEF
# The macro's instance is given as -v instance=NAME.
$1 == "-" && $2 == instance { sub(/\) N /, ") FS ") }
{ print }
