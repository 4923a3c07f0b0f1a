# Hold paths of a sign-off report

# Read one mode's hold report: for each path, a row of the mode, the slack,
# the launch and capture clocks, the startpoint and endpoint, the start and
# end pins, and the data path as edge and pin pairs. A line of any other form
# stops the read.
function fail(message) {
  printf "hold-correlation: %s:%d: %s: %s\n", FILENAME, FNR, message, $0 > "/dev/stderr"
  failed = 1
  exit 1
}

function clear() {
  start = ""; end = ""; start_port = 0; end_port = 0; launch = ""; capture = ""
  section = ""; count = 0; first = 0; external = 0
}

BEGIN { clear() }

/^$/ { next }

# Path heading
/^Startpoint: / {
  if (start != "") fail("path without a slack")
  clear()
  if (NF < 2) fail("no startpoint")
  start = $2
  start_port = /\(input port /
  last = "start"
  next
}
/^Endpoint: / {
  if (start == "" || end != "") fail("endpoint out of place")
  if (NF < 2) fail("no endpoint")
  end = $2
  end_port = /\(output port /
  last = "end"
  next
}
/^ +\(.*\)$/ {
  if (last != "start" && last != "end") fail("note out of place")
  last = ""
  next
}
{ last = "" }
/^Path Group: [^ ]+$/ { next }
/^Path Type: / {
  if ($3 != "min") fail("not a hold path")
  next
}
/^Fanout +Cap +Slew +Delay +Time +Description$/ {
  if (end == "" || section != "") fail("table out of place")
  section = "arrival"
  next
}
/^-+$/ { next }

# Table rows: numbers, then a pin with its edge or a step of the check
{
  text = $0
  sub(/^ *(-?[0-9]+(\.[0-9]+)? +)+/, "", text)
  if (text == $0) fail("cannot read")
}
text ~ /^[v^] [^ ]+ \([^ ()]+\)$/ {
  if (section == "arrival") {
    count++
    edges[count] = substr(text, 1, 1) == "^" ? "rise" : "fall"
    split(text, words, " ")
    pins[count] = words[2]
    if (start_port && external && first == 0) {
      if (words[2] != start) fail("input delay not on the startpoint")
      first = count
    }
    if (!start_port && first == 0 && index(words[2], start "/") == 1 && index(substr(words[2], length(start) + 2), "/") == 0)
      first = count
  }
  next
}
text ~ /^clock [^ ]+ \((rise|fall) edge\)$/ {
  split(text, words, " ")
  if (section == "arrival" && launch == "") launch = words[2]
  if (section == "required" && capture == "") capture = words[2]
  next
}
text ~ /^[v^] input external delay$/ {
  if (section == "arrival") external = 1
  next
}
text == "data arrival time" && section == "required" { next }
text == "data arrival time" {
  if (section != "arrival") fail("arrival out of place")
  if (first == 0) fail("no pin of startpoint " start " in the path")
  if (end_port ? pins[count] != end : index(pins[count], end "/") != 1 || index(substr(pins[count], length(end) + 2), "/") != 0)
    fail("last pin " pins[count] " is not on endpoint " end)
  section = "required"
  next
}
text ~ /^clock (source latency|uncertainty|reconvergence pessimism)$/ { next }
text ~ /^clock network delay \((ideal|propagated)\)$/ || text ~ /^[v^] output external delay$/ { next }
text ~ /^library (hold|removal) time$/ || text == "data required time" { next }
text ~ /^slack \((MET|VIOLATED)\)$/ {
  if (section != "required") fail("slack out of place")
  if (launch == "" || capture == "") fail("no launch or capture clock")
  split($0, words, " ")
  route = ""
  for (i = first; i <= count; i++)
    route = route (i > first ? " " : "") edges[i] " " pins[i]
  printf "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n", mode, words[1], launch, capture, start, end, pins[first], pins[count], route
  paths++
  clear()
  next
}
{ fail("cannot read") }

END {
  if (failed) exit 1
  if (start != "") { $0 = ""; fail("last path has no slack") }
  if (paths == 0) { $0 = ""; fail("no hold paths") }
}
