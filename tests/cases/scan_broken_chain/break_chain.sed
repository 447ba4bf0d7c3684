# ----------------------------------------------------------------------------
# break_chain.sed : first scan flop of a netlist loses its scan enable
# ----------------------------------------------------------------------------
# The flop's SCE is tied low, so it takes its functional input while the
# chain shifts. Its SCD connection stays, so the chain still traces whole.
/^ sg13g2_sdfrbpq_[0-9]* /,/;$/ {
  /\.SCE(/ {
    x
    /planted/ {
      x
      b
    }
    s/.*/planted/
    x
    s/\.SCE([^)]*)/.SCE(1'b0)/
  }
}
