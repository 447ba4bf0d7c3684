# ----------------------------------------------------------------------------
# unreset_event.sed : SAMPLE_INSIDE's event register loses its reset
# ----------------------------------------------------------------------------
# The register keeps its value through rst_n, and with the LOR port idle its
# clock stays stopped after the reset, so an event caught by the reset stays.
/Sample point inside the sector/,/^  end$/ {
  s/ or negedge rst_n//
  /if (!rst_n)/d
  /error_sample_inside <= 1'b0;/d
  s/end else begin/begin/
}
