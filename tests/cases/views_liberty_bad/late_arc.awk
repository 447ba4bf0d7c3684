# ----------------------------------------------------------------------------
# late_arc.awk : lor_ready's clock-to-output arcs 1 ns late
# ----------------------------------------------------------------------------
/^    pin\("lor_ready"\)/ { pin = 1 }
pin && /^    }$/ { pin = 0 }
pin && /^        cell_(rise|fall)\(/ { delay = 1 }
delay && /^        }$/ { delay = 0 }

delay && /^ *(values\()?"/ {
  line = $0
  out = ""
  while (match(line, /-?[0-9]+\.[0-9]+/)) {
    out = out substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) + 1.0)
    line = substr(line, RSTART + RLENGTH)
  }
  print out line
  next
}

{ print }
