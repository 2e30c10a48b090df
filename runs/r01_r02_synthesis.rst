Synthesis aim
=============

The first synthesis of the full RTL (run r01, commit 8e50660) mapped the design
at its real period of 8.5 ns. The mapper's own estimate of the layout counted
the clock as met with 0.009 ns to spare, so it built the adders of the template
loop and the servo for area. Its timing report with ideal clocks and fan-out
wires, before any repair, showed 270 failing endpoints in three groups:

==========================================================  =========  ==========
Path                                                        Endpoints  Worst (ns)
==========================================================  =========  ==========
servo ``stored_word`` to add and clamp to ``write_data``    128        -1.048
servo ``stored_word`` to ``dac_code``                       32         -1.019
template loop, ``p2_group_select`` to ``templates``         110        -0.683
==========================================================  =========  ==========

The loop's path showed the cause: after the select and the shift, the 16-bit
carry chain ran from 3.9 ns to 8.2 ns through 14 gates, a ripple structure.

Fix
---

Run r02 (commit 815231b) aims the mapping at 7.0 ns and times the result
against the real 8.5 ns constraints. The RTL was not changed.

==================  =========  =========
Figure              r01        r02
==================  =========  =========
cells               15,266     15,241
flip-flops          3,923      3,923
cell area (um2)     295,762    296,143
WNS at 8.5 ns (ns)  -1.048     0.000
TNS (ns)            -162.609   0.000
==================  =========  =========

The worst path of r02 is the template SRAM read into ``read_field``, whose
macro clock-to-output alone is 6.81 ns at the slow corner. The early macro
clock of the clock tree stage is meant to add about 1 ns there.
