# ----------------------------------------------------------------------------
# plant.sed : subray_gen replaces a sub-ray that is not taken
# ----------------------------------------------------------------------------
# The output stage advances whether or not siddon_setup is ready, so a held
# sub-ray is replaced by the next one, or dropped when none follows.
s/^\(  assign advance *= \).*;$/\11'b1;/
