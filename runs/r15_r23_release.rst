Release 1.0: hand-off views of both revisions
=============================================

The closure of runs r13 and r14 left the hand-off unfinished. The base's
abstract obstructed the whole bounding box on every layer, the notch and
TopMetal2 included, its stimulator pins stood 0.24 um inside the notch
edges, and the ECO revision had no views of its own. These runs took both
revisions to release 1.0.

Flush pins at the notch (run r15)
---------------------------------

The floorplan obstructs the notch on every layer, flush with the outline,
as it makes an L-shaped die. The router counts a pin that touches an
obstruction as a short, which is why the stimulator pins had been put
0.24 um inside. The obstructions on Metal1 to Metal5 and their cuts now
start 0.24 um inside the notch, the other layers keep theirs, and the nine
pins touch the outline. The base routed with no router marker.

The whole sign-off run r15 then failed the electrical check at a single
pin::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
    lane[0].u_servo.u_sram.u_macro/A_DOUT[22] 69.31 fF (at most 64)

The output had its buffer, but legalization had moved the buffer 235 um
from the pin, because the channel at the pin was full, so the macro drove
the long wire itself. Each SRAM output buffer is now fixed on the free row
site nearest its pin before the other cells are legalized around it, the
farthest 7.9 um away. Repair no longer removes or moves them, so 385 outputs
keep a buffer, where the earlier base kept 118, and the base became smaller.
Cells of the routed base by kind (cells / um2), from
``scripts/cell_breakdown.tcl`` on the databases that r13 and r16 judged:

==========================  =================  =================
Kind                        r13                r16
==========================  =================  =================
SRAM output buffers         118 / 856          385 / 3,493
repair buffers              3,846 / 29,580     3,544 / 27,225
logic added by repair       335 / 3,444        90 / 969
hold cells                  351 / 4,128        301 / 3,614
total                       20,832 / 402,038   20,718 / 403,036
==========================  =================  =================

Run r16 passed every check of the base but ``record``, whose setup figure
had moved from +0.188 to +0.393 ns. The ECO on this base adds 214 cells and
moves none.

Views of each revision (runs r16 and r17)
-----------------------------------------

``make views-base`` and ``make views-eco`` write each revision's GDS,
routed DEF, a database that OpenROAD reads, both netlists, the abstract,
Liberty and SPEF at three corners (a session for each corner) and an
integration SDC per mode. Two builds gave identical bytes. The LEF,
Liberty and SDC views are committed in ``views/``, and the large ones are
pinned by their checksums, which sign-off compares with the ones just built
(``rebuilt``, 7 of 7 items in r17 and r21). The ECO starts only once the
base's checksums equal the committed ones, and its frozen check starts from
that base's DEF.

The abstract check (``make check-views``) passes on both revisions and
failed on the abstract of the closure's base with 253 faults
(``runs/abstract_check_r13.txt``)::

    FAIL outline OBS OVERLAP: no obstruction on OVERLAP gives the die area
    FAIL chip_layer OBS TopMetal2: line 3239 (0 0 2766.72 2067.66) obstructs
         a layer that the chip's straps use
    FAIL touch stim_site[0]: Metal3 (1016.16 1040.24 1016.88 1040.44) has no
         edge on the outline
    Abstract check failed: 253 faults (outline 1, notch 11, chip_layer 1,
         touch 9, clearance 231)

Read with each corner's timing model, the integration SDC times without a
warning. It meets setup everywhere and hold at the fast corner (+0.022 ns
base, +0.041 ns ECO), and reads hold 0.673 ns short at the slow corner,
because each minimum delay carries the fast corner's clock arrival.

Extra DRC rules and the drop at twice the strap pitch (runs r18 to r20)
-----------------------------------------------------------------------

The kit's extra rules ran once on each revision's GDS with the main rules
(``make extra-drc``, each run with an output folder of its own): 862 rules,
0 markers, in 780 s for the base and 797 s for the ECO revision. The static
drop with the chip's assumed TopMetal2 straps twice as far apart (each net
every 400 um) is 0.097%, against 0.093% at the assumed pitch.

Release runs (runs r22 and r23)
-------------------------------

Release 1.0 is commit ff9f7fa. ``make signoff SIGNOFF_OPTIONS=--release``
ran in a clean clone of it with an empty build folder and exited 0 after
1,026 s. It rebuilt the base from the RTL, found its view checksums equal to
the committed ones (``PASS: the base equals the released base (8 views)``),
built the ECO revision on it, and ran the whole sign-off of each with the
release bars and the project's own checks. Both runs ended in SIGNOFF PASS,
with every compared view rebuilt equal (``rebuilt`` 7 of 7 on each) and the
recorded figures met (``record`` 19 of 19 and 20 of 20). The lock check
printed N/A there, because the clone has no lock folder beside it. It
passes in the working checkout (``signoff lock``, and run r21). Excerpts are
in ``runs/signoff_r22.txt`` and ``runs/signoff_r23.txt``.

===================================  ==========  ==========  ==========
Figure (sign-off)                    r13         r22         r23
===================================  ==========  ==========  ==========
setup slack, func slow (ns)          +0.188      +0.393      +0.390
hold slack, worst (ns)               +0.096      +0.095      +0.096
scan shift setup, slow (ns)          +4.263      +4.529      +3.785
port skew (ns)                       0.156       0.110       0.111
static IR drop                       0.095%      0.093%      0.094%
power on the workload (mW)           10.31       10.23       10.27
placed cells                         20,832      20,718      20,932
ECO cells added / moved              none        none        214 / 0
===================================  ==========  ==========  ==========

The released layouts, drawn by ``make pictures`` from the routed DEFs: the
base, the ECO revision, and the ECO revision without wires, its 214 added
cells in yellow and the 240 spare gates that it takes in magenta.

.. image:: ../doc/layout.png
   :alt: Routed base revision
   :width: 600

.. image:: ../doc/layout_eco.png
   :alt: Routed ECO revision
   :width: 600

.. image:: ../doc/layout_eco_changes.png
   :alt: ECO revision with its added cells and taken spares marked
   :width: 600

Not run: the kit's density rules (the block has no metal fill). The
chip's straps are assumed.
