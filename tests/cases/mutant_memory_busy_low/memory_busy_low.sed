# ----------------------------------------------------------------------------
# memory_busy_low.sed : image memory busy without its write and read terms
# ----------------------------------------------------------------------------
# The taken word and the read pipeline, stuck at 0 in the memory's busy, let
# the lane clock stop while a word waits in the port register.
s/assign busy       = img_take | valid_d1 | valid_d2 | word_valid_q | !img_ready_q;/assign busy       = 1'b0 | !img_ready_q;/
