==========================================
Top grid fed at the die edges
==========================================

Sign-off of release 1.0 fed the top over every TopMetal2 strap along its
whole length and took power over the whole bench run (47.8 mW), so it could
not show the drop that the chip's real feed gives at full load. The chip
can reach the top's supplies only at the west and east die edges. The
straps now run out to those edges, the supply pins are only their ends
there, and sign-off takes power over the workload window (133,036 to
164,348 ns of the workload run at 8.0 ns, typical corner).

All runs below are ``signoff run --only power,ir`` of the top, with the
lane's power taken from its own run under ``build/signoff/kfp_lane``
(38.83 mW, VDD 0.061%, VSS 0.066%). The lane's layout is the same in all
of them.

=====================================================  ============  =========  =========  ============
Top grid                                               Commit        Power      VDD drop   VSS drop
=====================================================  ============  =========  =========  ============
TopMetal2 2.2 um at 75.6 um, TopMetal1 2.2 at 75.6     ``3607f4a``   201.0 mW   0.841%     0.840%
TopMetal2 4.0 um at 37.8 um, TopMetal1 2.2 at 75.6     (1)           201.1 mW   0.366%     0.345%
TopMetal2 4.0 um at 37.8 um, TopMetal1 2.2 at 37.8     ``38d4abc``   201.6 mW   0.311%     0.307%
=====================================================  ============  =========  =========  ============

(1) a trial on the working tree between ``3607f4a`` and ``b85a058``, not
committed. The first run was made on the working tree before ``3607f4a``
with the same pins and straps.

With the 1.0 straps the worst drop, 10.1 mV, lay in the spine beside the
reciprocal table, and the spine's cells read 7.3 to 10.1 mV, so most of it
lay along the straps over the lanes. Wider and denser TopMetal2 straps cut
that part to about 2.5 mV. The spine's cells then read 2.5 to 4.4 mV, and
the rest lay in the via stacks from TopMetal1 down to the rails, which
TopMetal1 at half the pitch brought down to 2.5 to 3.7 mV. The floorplan
document, section 2.4, gives the derivation.

A trial with TopMetal1 straps of 4.4 um at 75.6 um instead stopped at
global route::

    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
    Metal2  ... 0 /  1 /  3
    Metal4  ... 0 /  1 /  1
    [INFO GRT-9011] Tightest area (1195.2, 964.8) (1224.0, 993.6) um: 111% of what detailed routing can fill

The wider via stacks took Metal2 and Metal4 tracks beside the west lanes'
port groups. With TopMetal1 at 37.8 um the top's global route has no
overflow (TopMetal1 38% used, TopMetal2 0.65%), the detailed route has no
violation, and the flow's routed setup and hold slack are +0.088 and
+0.106 ns. ``signoff run --only grid,macros,routing`` passes on that layout
(``38d4abc``), with both nets fed and in one piece.

Before this, the lane placed for 8.0 ns stopped at global route with one
Metal3 edge a track over its adjusted capacity, and these runs let Metal3
keep 55% of its tracks (``dea6483``). The release keeps the lane's own
settings of the closure instead (routability-driven placement at a density
of 0.56, Metal2 and Metal3 at 0.50 and 0.40), so the whole runs read
another lane layout. Its power there is 44.49 mW against 38.83 mW here,
and the cause of that difference was not traced.

On the same layouts at ``38d4abc``, the lane's run of power, IR, DRC and
LVS passes, and so do the top's antenna and LVS checks (12 of 12 items,
with the lane taken as signed off inside by that run). The top's first LVS
run, before the lane's DRC had run, failed only on ``inside/kfp_lane``
(``nothing shows that this macro is clean``).

Not run: whole sign-off runs of either level, the top's DRC, and timing
sign-off of either level on these layouts.
