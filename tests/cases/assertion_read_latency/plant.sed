# ----------------------------------------------------------------------------
# plant.sed : image word valid one cycle early
# ----------------------------------------------------------------------------
# The word valid skips the second delay stage, so it rises two cycles after
# the merged read while the word itself still takes three.
s/^\(  *word_valid_q <= \)valid_d2;$/\1valid_d1;/
