==========================================
Setup multipliers shared over two cycles
==========================================

``siddon_setup`` was rewritten to take one sub-ray every two cycles, which the
budget of eight cycles a segment allows at three sub-rays (``b776952``). Each
multiplier now serves two operations of one sub-ray, the entry voxel comes
from an exact four-step division of the spans (the same record as the rough
voxel and its correction on every sub-ray the model accepts), and the wide
plane crossings are formed late from carried ``a'`` and ``D``.

===============================  ==========  ===========
Figure (synthesis, slow corner)  Before      After
===============================  ==========  ===========
Cells                            60,225      25,124
Registers                        5,635       1,879
Multipliers                      24          9
Slack by layout estimate (ns)    +0.16       +0.05
Workload (M segments/s)          15.48       14.66
===============================  ==========  ===========

Every record matched the reference model on 173,993 sub-rays through the
whole lookup, sample and setup chain and on every record of the committed
cases. The throughput loss was traced in ``throughput.rst``. The target of
20,000 cells was not reached: the multipliers alone take about 11,000.
