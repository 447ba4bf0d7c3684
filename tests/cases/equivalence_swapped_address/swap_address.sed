# ----------------------------------------------------------------------------
# swap_address.sed : reciprocal table address bits 7 and 6 swapped
# ----------------------------------------------------------------------------
# The two top bits of the table's A_ADDR connection trade nets, which no
# proof of the netlist against the RTL may accept.
/u_siddon_setup\.u_rsqrt\.u_macro  *(/,/;$/ {
  /\.A_ADDR({/ {
    N
    s/\.A_ADDR({\([^,]*\),\n\([[:space:]]*\)\([^,]*\),/.A_ADDR({\3,\n\2\1,/
  }
}
