Layers changed in build/views/eco/hermippe.gds
==============================================

Compared with build/eco_guard/release_check/hermippe.gds, top cell hermippe, flat and merged on each layer, by scripts/mask_list.py.

=========  ==============  ==========  ==========  ================  =============
GDS layer  name            old shapes  new shapes  changed polygons  changed texts
=========  ==============  ==========  ==========  ================  =============
8/0        Metal1.drawing  122010      122015      14                0
10/0       Metal2.drawing  290693      290709      45                0
19/0       Via1.drawing    141014      141018      22                0
29/0       Via2.drawing    132113      132124      51                0
30/0       Metal3.drawing  180837      180877      44                0
49/0       Via3.drawing    77628       77643       27                0
50/0       Metal4.drawing  90588       90626       21                0
66/0       Via4.drawing    701102      701114      16                0
67/0       Metal5.drawing  88908       88926       8                 0
=========  ==============  ==========  ==========  ================  =============

9 layers differ, 9 layers equal: 10/2 10/25 30/2 30/25 125/0 126/0 126/2 126/25 189/4
122279 cells placed in the old layout, 122279 in the new, 0 placements in one of them alone
57 kinds of placed cells hold no shapes, so their layers are not compared
