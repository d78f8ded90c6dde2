# Take 50 ps off every setup check of a Liberty model
/timing_type *:/ { setup = /setup_rising/ }
setup && /^ *(values\(|")/ {
  line = ""
  rest = $0
  while (match(rest, /-?[0-9]+\.[0-9]+/)) {
    line = line substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) - 0.05)
    rest = substr(rest, RSTART + RLENGTH)
  }
  $0 = line rest
}
{ print }
