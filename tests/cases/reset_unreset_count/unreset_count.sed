# ----------------------------------------------------------------------------
# unreset_count.sed : collect's count valid register loses its reset
# ----------------------------------------------------------------------------
# The first clear of cnt_valid is the one in the reset branch. With
# cnt_ready low the register then holds its unknown start value.
0,/cnt_valid <= 1'b0;/ {
  /cnt_valid <= 1'b0;/d
}
