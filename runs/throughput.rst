==========================================
Workload throughput
==========================================

The sustained-workload run of the testbench prints
``FIGURE msegments_per_s``. The goal is at least 14.7. The following table
gives the figure after each change, from the testbench at the commit named.

==========  ===========================================================  ==========  ========
Commit      Change                                                       Workload    Rotate
==========  ===========================================================  ==========  ========
741dcd5     first lane, four sub-rays                                    12.55       11.3
4c825ad     three sub-rays per pair                                      14.33       12.69
3c9faae     merge also joins the word behind each tracer's head          15.26       -
acd61f9     one waiting record per tracer, shorter tracer pipeline       15.47       13.75
b776952     setup at one sub-ray every two cycles                        14.30       13.30
70cb62a     setup stretches a step only when the next sub-ray is late    14.66       13.57
e1891c9     dispatch starts a segment only on a lane ready two cycles    15.04       13.55
76927b6     lookup stages load whenever the next stage is empty          15.39       13.65
==========  ===========================================================  ==========  ========

At four sub-rays a workload segment needed 34.7 distinct image words, which
caps four lanes at about 13.6 M segments/s whatever the merge does. At three
it needs 29.5. After ``b776952`` the lanes starved: a monitor in a copy of the
bench showed dispatch waiting at a segment's second record on a lane that had
room for one record only (412 of 4,108 cycles), and the setup stretching 509
steps for want of the next sub-ray. After the last two changes the lanes read
in 98 to 99% of the cycles between their first and last read, so the lanes
are the limit. The axis-parallel case stays at 16 cycles a segment, which the
16 crossings of each sub-ray set.
