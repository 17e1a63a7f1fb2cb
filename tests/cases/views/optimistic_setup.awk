# Every setup arc of the model 5 ps shorter
/timing_type :/ { setup = ($0 ~ /setup_rising/) }
setup && /^ *(values\(|")/ {
  line = $0
  out = ""
  while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
    out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) - 5)
    line = substr(line, RSTART + RLENGTH)
  }
  $0 = out line
}
{ print }
