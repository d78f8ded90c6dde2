# Map a register onto another kind of flip-flop in a synthesized netlist
# The first bit of -v register=NAME takes the master of the first earlier
# register with other pins, and that register's nets on the pins it lacks.
function swap(   i, n, other, list, value, differ) {
  for (i = 1; i <= kinds && kind_pins[i] == pins; i++) ;
  if (i > kinds) { print "other flop: no register of another kind before " name > "/dev/stderr"; exit 1 }
  other = kind_pins[i]
  sub(/[^ ]+/, kind_master[other], header)
  print header
  n = split(substr(other, 2), list, " ")
  for (i = 1; i <= n; i++) {
    if (list[i] in nets) value = nets[list[i]]
    else { value = kind_net[other, list[i]]; differ = differ " " list[i] }
    printf "    .%s(%s)%s\n", list[i], value, (i < n ? "," : "")
  }
  n = split(substr(pins, 2), list, " ")
  for (i = 1; i <= n; i++) if (index(other " ", " " list[i] " ") == 0) differ = differ " " list[i]
  print "other flop: " name " becomes a " kind_master[other] " and differs in" differ > "/dev/stderr"
}

NF == 3 && $3 == "(" && index($2, "$") {
  name = $2
  sub(/^\\/, "", name)
  master = $1
  pins = ""
  split("", nets)
  target = !found && (index(name, register "[") == 1 || index(name, register "$") == 1)
  if (target) { found = 1; header = $0; next }
}

master != "" && /^ *\.[A-Za-z0-9_]+\(/ {
  pin = $0
  sub(/^ *\./, "", pin)
  sub(/\(.*/, "", pin)
  value = $0
  sub(/^[^(]*\(/, "", value)
  sub(/\),? *$/, "", value)
  pins = pins " " pin
  nets[pin] = value
  if (target) next
}

master != "" && /^ *\);/ {
  if (target) swap()
  else if (!(pins in kind_master)) {
    kind_pins[++kinds] = pins
    kind_master[pins] = master
    for (pin in nets) kind_net[pins, pin] = nets[pin]
  }
  master = ""
}

{ print }

END { if (!found) { print "other flop: no register " register > "/dev/stderr"; exit 1 } }
