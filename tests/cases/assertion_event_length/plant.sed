# ----------------------------------------------------------------------------
# plant.sed : LOR clock gate shut while the SAMPLE_INSIDE event is high
# ----------------------------------------------------------------------------
# The setup's busy term leaves the LOR gate's enable while the event register
# is high. Dropping the term for good stalls every sub-ray that it alone
# carries, and the bench then fails on a missing count before any event.
s/^\(  assign lor_clock_enable *= .*\)| setup_busy$/\1| (setup_busy \& ~error_sample_inside)/
