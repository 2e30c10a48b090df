First routes and the first whole sign-off run
=============================================

Run r04 took the placed design of r03 through the clock tree, global and
detailed routing, fill and the GDS merge on the first outline. It met timing
at both corners with no overflow, no router marker and no antenna, but the
routed cell area was 413,342 um2, well under the 1.2 times the placed area
that had sized the outline, so utilization came out at 51.4% against 53%.
The router also counted nine shorts where the stimulator pins stood flush
with the notch, which it takes for an obstruction.

Run r05 (commit ea81ffd) sized the outline from the routed area and put the
stimulator pins 0.24 um inside the notch edges. The whole sign-off run on it
was stopped in the extra DRC rules after 26 minutes; everything else had
run. Its failures:

=============  ===============================================================
Check          Report
=============  ===============================================================
structure      84 undriven nets and pins (``port_buffer_0.A`` and more), 215
               nets with two drivers (``adc0_frame_start`` and more), 131 loops
equiv, rtl     131 of 136 outputs differ, through the same port nets
crossings      600 crossings with no entry (the bridge and both resets)
electrical     slew 0.6604 ns at ``lane[3].u_store.macro[0]`` ``A_CLK``
               (at most 0.5952) at the slow corner
slack          hold -0.10158 ns at the fast corner, ``sram_address[7]`` to
               ``A_ADDR[7]`` of the same macro, 2 endpoints
drc            2 markers NW.b1 in the two pin channels of the west column
=============  ===============================================================

Diagnosis and fixes (run r06, commit b70aaca):

* The tree stage buffered 210 ports by moving the port onto a new net. A
  reader that joins a port to the net of its own name then saw the buffer's
  input open and the old net with two drivers. The logic now moves to the
  new net, and the port keeps its net.
* The crossings were listed with their schemes and reasons.
* One buffer at the tree fed each SRAM's long clock branch. A second buffer
  now stands beside the macro's clock pins.
* The flow's single extraction model read the fast corner with nominal
  wires, where sign-off takes minimum RC, so the hold margin went from 0.1 to
  0.2 ns.
* The channel rows stood 1 um from the macro edges, which put their n-well
  0.8 um from the macros' own. They now keep 2.5 um.
* Synthesis keeps ``template_error`` whole, so that the ECO can tap d.

=============================  =========  =========  =========
Figure                         r04        r05        r06
=============================  =========  =========  =========
setup WNS, slow (ns)           +0.882     +1.348     +1.201
hold WNS, slow / fast (ns)     +0.233 /   +0.202 /   +0.384 /
                               +0.097     +0.050     +0.171
template loop, worst lane      0.882      1.554      1.201
tracker to loop, worst lane    1.967      1.763      3.502
router markers, antennas       0, 0       0, 0       0, 0
longest SRAM net, lanes 2, 3   819 um     967 um     716 um
cells / cell area (um2)        22,341 /   22,517 /   24,440 /
                               413,342    418,252    436,253
utilization over the L         51.4%      53.1%      52.8%
=============================  =========  =========  =========

The slacks are the flow's own, on SPEF of the routed design. The tracker to
loop figure is the worst slack from a group sequencer's state register into
a lane's template write enable. Not checked in r04: sign-off beyond slack,
electrical and clocks.
