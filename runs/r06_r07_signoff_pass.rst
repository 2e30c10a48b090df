Closing the base revision
=========================

Run r06 (commit b70aaca) carried the fixes of r05 and was signed off whole,
without the extra DRC rules, which a release leaves out above 10,000 cells.
It passed 27 checks and failed two (``runs/signoff_r06.txt``):

* electrical: ``lane[3].u_store.macro[0]`` ``A_DOUT[7]`` loaded with
  79.81 fF against the macro's limit of 64 fF at the slow corner.
* antenna: the net into ``lane[3].u_store.macro[1]`` ``A_ADDR[2]`` on Metal3
  at a ratio of 216.73 against 200.

Both were wires that the flow's estimates read shorter than the extraction.
The SRAM data outputs fan out to the field multiplexers, whose inputs lie up
to a quarter of the macro's width apart, and the repair took the estimated
load for the real one. The antenna repair kept a margin of 20%. Repair now
keeps 30%, then 50% of the capacitance in hand (30% still left one output at
68.51 fF), 15% of the slew, and antenna repair a margin of 40%.

Run r07 (commit cf66928) gave SIGNOFF PASS for ``hermippe-base``, with all
29 applicable checks passed (``runs/signoff_r07.txt``).

==================================  ==========  ==========
Figure (sign-off)                   r06         r07
==================================  ==========  ==========
setup slack, func slow (ns)         +1.229      +0.862
hold slack, worst (ns)              +0.175      +0.157
clk skew / port skew (ns)           0.220 /     0.210 /
                                    0.121       0.102
power on the workload (mW)          10.52       10.53
static IR drop, worst rail          0.103%      0.110%
DRC markers (main rules), LVS       0, pass     0, pass
cells / cell area (um2)             24,440 /    24,664 /
                                    436,253     437,425
==================================  ==========  ==========

The setup slack fell by 0.37 ns with the larger capacitance margin, on the
servo's write path. The extra DRC rules were not run on either layout.
