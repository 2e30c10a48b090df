First placement
===============

Run r03 (commit f238895) took the r02 netlist through the floorplan, scan
swap, pins, grid, global placement, scan stitching and detailed placement, in
about 25 s on four threads.

Two problems showed in the earlier trials of this run. Global placement packed
the 50 um pin channels between facing macros with lane logic, and the global
route estimate overflowed along them. Each channel now carries a soft density
cap of 50% during global placement only, and its mouths have no rows. About
300 cells were also left on macros or in halos, and legalization moved one
lane 3 template register about 170 um across a macro, which cost 0.55 ns.
Global placement now moves such cells out on the side nearest their nets.

Figures at the slow corner with ideal clocks:

=========================================  ==========
Figure                                     r03
=========================================  ==========
setup WNS / TNS (ns)                       +0.545 / 0
hold WNS before any repair (ns)            -0.697
template loop slack, lanes 0 to 3 (ns)     1.466, 1.584, 1.294, 0.956
template SRAM read slack, worst (ns)       0.545
servo SRAM read slack, worst (ns)          1.636
cells (um2) / macros (um2)                 393,092 / 1,585,886
utilization over the L now / projected     50.9% / 52.9%
global route estimate, total overflow      516 (at 102% in the mouth of the SS23 channel)
=========================================  ==========

The hold misses lie on the SRAM data and mask pins and wait for the clock
tree, where the macros take an earlier branch. The estimate's overflow held
back 30% of every layer and no area exceeded 100% of the real capacity; the
global route of the clock tree stage decides it. Not checked in this run:
routing, antennas and any corner but the slow one.
