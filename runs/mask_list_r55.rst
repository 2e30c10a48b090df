Layers changed in build/meco/hermippe.gds
=========================================

Compared with build/eco/hermippe.gds, top cell hermippe, flat and merged on each layer, by scripts/mask_list.py.

=========  ==============  ==========  ==========  ================  =============
GDS layer  name            old shapes  new shapes  changed polygons  changed texts
=========  ==============  ==========  ==========  ================  =============
8/0        Metal1.drawing  9932764     9932764     84                0
10/0       Metal2.drawing  4758725     4758799     245               0
19/0       Via1.drawing    3425038     3425056     95                0
29/0       Via2.drawing    1654289     1654313     272               0
30/0       Metal3.drawing  1921561     1921662     193               0
49/0       Via3.drawing    883900      883933      127               0
50/0       Metal4.drawing  207916      208043      141               0
66/0       Via4.drawing    701102      701139      141               0
67/0       Metal5.drawing  88908       88976       68                0
=========  ==============  ==========  ==========  ================  =============

9 layers differ, 25 layers equal: 1/0 5/0 6/0 8/2 8/25 8/29 10/2 10/25 10/29 14/0 16/0 25/0 30/2 30/25 30/29 31/0 50/2 50/25 63/0 99/31 125/0 126/0 126/2 126/25 189/4
122279 cells placed in the old layout, 122279 in the new, 0 placements in one of them alone
