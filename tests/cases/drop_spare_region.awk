# Drop the spares of one region from a DEF
# The region is given as -v region="X0 Y0 X1 Y1" in microns from the core's
# lower left corner, and that corner as -v core="X Y" in microns. A spare is
# dropped when its origin lies in the region, lower edges included, and its
# pins are taken off the nets so that the copy still reads.

# Check the arguments
BEGIN {
  if (split(region, bounds, " ") != 4 || split(core, corner, " ") != 2) {
    print "drop spares: give -v region=\"X0 Y0 X1 Y1\" and -v core=\"X Y\" in microns" > "/dev/stderr"
    failed = 1
    exit 1
  }
}

# Read the database units
$1 == "UNITS" && $2 == "DISTANCE" && $3 == "MICRONS" { dbu = $4 }

# Hold the components until the dropped ones are known
$1 == "COMPONENTS" && $3 == ";" {
  if (dbu == "") {
    print "drop spares: no UNITS line before the components" > "/dev/stderr"
    failed = 1
    exit 1
  }
  declared = $2
  in_components = 1
  next
}

in_components && $1 == "END" && $2 == "COMPONENTS" {
  printf "COMPONENTS %d ;\n", declared - dropped
  for (i = 1; i <= held; i++) print kept[i]
  print
  in_components = 0
  next
}

# Drop each spare that lies in the region
in_components && $1 == "-" && $2 ~ /^spare_/ {
  x = ""
  for (i = 3; i < NF; i++) {
    if (($i == "PLACED" || $i == "FIXED") && $(i + 1) == "(") {
      x = $(i + 2) / dbu - corner[1]
      y = $(i + 3) / dbu - corner[2]
      break
    }
  }
  if (x == "" || $NF != ";") {
    print "drop spares: no location on line " NR ": " $0 > "/dev/stderr"
    failed = 1
    exit 1
  }
  if (x >= bounds[1] && x < bounds[3] && y >= bounds[2] && y < bounds[4]) {
    gone[$2] = 1
    dropped++
    next
  }
}

in_components {
  kept[++held] = $0
  next
}

# Take the dropped spares' pins off the nets
$1 == "NETS" || $1 == "SPECIALNETS" { in_nets = 1 }
$1 == "END" && ($2 == "NETS" || $2 == "SPECIALNETS") { in_nets = 0 }

in_nets && dropped > 0 && index($0, "( spare_") {
  line = ""
  rest = $0
  while (match(rest, /\( spare_[^ ]+ [^ ]+ \) ?/)) {
    split(substr(rest, RSTART, RLENGTH), pin, " ")
    line = line substr(rest, 1, RSTART - 1)
    if (!(pin[2] in gone)) line = line substr(rest, RSTART, RLENGTH)
    rest = substr(rest, RSTART + RLENGTH)
  }
  $0 = line rest
  sub(/ +$/, "")
  if ($0 == "") next
}

{ print }

END {
  if (failed) exit 1
  if (in_components) {
    print "drop spares: the components have no END line" > "/dev/stderr"
    exit 1
  }
  printf "dropped %d spares of region %s um from the core corner %s\n", dropped, region, core > "/dev/stderr"
  if (dropped == 0) exit 1
}
