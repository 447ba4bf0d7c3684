# ----------------------------------------------------------------------------
# off_edge.awk : lor_ready's pin moved 5 um inward off its edge
# ----------------------------------------------------------------------------
/^  PIN lor_ready$/ { pin = 1 }
/^  END lor_ready$/ { pin = 0 }

pin && $1 == "RECT" {
  printf "        RECT  %.3f %.3f %.3f %.3f ;\n", $2 - 5, $3 - 5, $4 - 5, $5 - 5
  next
}

{ print }
