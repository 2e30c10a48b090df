==============================
Hermippe-ASE integration notes
==============================

Hermippe-ASE removes stimulation artifacts from the 1,024 recording channels
of the neural interface chip and tracks the amplifier offset of every
channel, in four lanes that each take one 12-bit ADC sample per cycle. It is
one flat block in IHP SG13G2 with 12 SRAM macros on an L-shaped outline
around the stimulator's notch, and it runs ``clk`` at 117.6 MHz (8.5 ns) and
``link_clk`` at 20 MHz.

The block comes in three revisions, a faster grade, a two-lane derivative,
a low-power level and a one-macro derivative of that level. The base (``hermippe-base``) is the released one.
The ECO revision (``hermippe-eco``) adds the outlier guard to
it without moving a base cell, so both share the outline, the pins, the
clock tree and the placement of every base cell. The metal-only revision of
release 1.2 (``hermippe-meco``) changes only wires and vias of the ECO
revision, so that the guard's threshold k = 15 turns the guard off (see
Metal-only revision). The 125 MHz grade of release 1.3
(``hermippe-125``) is that revision's function closed at 8.0 ns in the same
outline and pins (see 125 MHz grade). The two-lane derivative of release 1.4
(``hermippe-2lane``, top ``hermippe_2lane``) is a second product with two
lanes of 512 channels, ten SRAM macros and an outline and pins of its own
(see Two-lane derivative). The low-power level of release 1.7
(``hermippe-lp``) is the metal-only revision's function in the same
outline and pins, which stops the clock of the whole block between frames
(see Low-power level). The one-macro derivative of release 1.8
(``hermippe-1k``, top ``hermippe_1k``) is the low-power level with one
1024x64 template SRAM a lane, eight SRAM macros and an outline and pins of
its own (see One-macro derivative). The behaviour at the ports
is given in the Hermippe-ASE interface, and the plan behind it in the
Hermippe-ASE specification.

This guide describes release 1.1, which stops the clocks of idle logic
inside the block (see Clock gating). Its ports, pins, pin order, outline and
macro places are those of release 1.0, while the layout inside the outline
and every view are new. Base figures come from the whole sign-off run r42
and ECO figures from run r43, both on commit 30475b7, unless another source
is named with them. Both ended in SIGNOFF PASS.

Views
=====

Each revision delivers the same views. The small ones are committed in
``views/REV``, where ``REV`` is ``base``, ``eco``, ``meco``,
``hermippe_125`` or ``hermippe_lp``. The large ones are not kept in the
repository. Their SHA-256 checksums are committed instead, and you build
them into ``build/views/REV/``. The layout's checksums (GDS, DEF, database and both
netlists) are in ``layout.sha256`` and stay at the released layout's
values, since no view build rewrites the committed file. The timing views'
checksums (SPEF, timing models and integration SDC) are in
``timing.sha256``.

The files below are named for the base. ``CORNER`` is ``slow``, ``typ`` or
``fast``, and ``MODE`` is ``func`` or ``scan_shift``. The timing views come
in two sets on the same wires, described in the section Timing bases.

=====================================  ===============================================  =========
File                                   Content                                          Committed
=====================================  ===============================================  =========
``hermippe.lef``                       abstract with the outline, the pins and their    yes
                                       antenna figures, and the obstructions
``hermippe.CORNER.lib``                timing model at each corner, sign-off's          yes
                                       library (the kit's, revision 0.1.4)
``hermippe.MODE.CORNER.sdc``           integration constraints of each mode and         yes
                                       corner, sign-off's library
``hermippe.rev0_1_3.CORNER.lib``       timing model at each corner, the flow            yes
                                       platform's library (revision 0.1.3)
``hermippe.rev0_1_3.MODE.CORNER.sdc``  integration constraints, the platform's library  yes
``layout.sha256``                      checksums of the layout views                    yes
``timing.sha256``                      checksums of the timing views                    yes
``hermippe.gds``                       layout, with the library and SRAM cells left     checksum
                                       as empty references for the chip's merge
``hermippe.def``                       routed DEF, with the L as its die area           checksum
``hermippe.odb``                       the routed DEF in a database that OpenROAD       checksum
                                       reads
``hermippe.v``                         netlist without supply pins                      checksum
``hermippe.pg.v``                      netlist with supply pins                         checksum
``hermippe.CORNER.spef``               parasitics at each corner, as sign-off           checksum
                                       extracts them
=====================================  ===============================================  =========

Neither netlist holds fill or decap cells. Your merge fills the empty cells
of the GDS by name from the kit's standard cells and SRAM macros.

``make views-REV`` writes every view of a revision into
``build/views/REV/``, the committed ones included, and rejects a view that
names a tool or a path of the build machine. No view carries a time stamp
or a tool's header line, since the GDS is written without time stamps and
the header lines of the other views are replaced by one that names the
make target. Sign-off therefore compares the abstract, the SDC files and
both checksum files byte for byte with the ones just built, and the Liberty
files within its tolerance of 1% or 0.5 ps, so a view that no longer
matches the layout or its timing basis fails sign-off. ``make
released-REV`` compares both checksum files with the committed ones, and
``make update-views`` copies the timing views and ``timing.sha256`` into
``views/``, never ``layout.sha256``.

To build the base and its views, run::

    make route gds views-base

The ECO revision is built on the routed base, and only when that base's layout equals
the released one (``make released-base-layout`` compares the checksums). It is
built in two stages: the guard stage writes release 1.5's ECO revision into
``build/eco_guard``, whose DEF, GDS and netlist must equal release 1.5's
kept checksums (``make released-eco-guard``), and the timing change then
writes the revision into ``build/eco`` (the specification's section ECO
revision: timing change at the kit's library). Run::

    make eco-rtl eco-synth eco views-eco

The metal-only revision is built on the routed ECO revision, and only when
that revision's layout equals the released one (``make
released-eco-layout``). Then run::

    make meco-rtl meco-synth meco views-meco

The views are written at three corners. The SRAM macros have no view at
-40 C, so the fast corner takes their -55 C view.

=========  ================  ================
Corner     Standard cells    SRAM macros
=========  ================  ================
slow       1.08 V, 125 C     1.08 V, 125 C
typical    1.20 V, 25 C      1.20 V, 25 C
fast       1.32 V, -40 C     1.32 V, -55 C
=========  ================  ================

Timing bases
============

From release 1.6 sign-off times every level with the kit's own
standard-cell library, revision 0.1.4, which its configuration names for
each corner, and with OpenROAD's extraction of the routed DEF, whose
capacitance it scales by corner. The timing views of every level are
written on that basis, and a second set at the flow platform's copy of the
library, revision 0.1.3, is written on the same wires for a chip that still
signs off with that copy. Up to release 1.5 sign-off read the platform's
copy by default, and the main set was at 0.1.3. The SRAM macros' views are
the same in both sets.

==============================  ================================  ================================
Item                            Sign-off's basis                  Platform's revision
==============================  ================================  ================================
standard-cell library           the kit's, 0.1.4                  flow platform's copy, 0.1.3
extraction                      OpenROAD, from the routed DEF     the same SPEF
capacitance scale, slow,        1.12, 1.0, 0.88                   the same
typical, fast
timing models                   ``hermippe.CORNER.lib``           ``hermippe.rev0_1_3.CORNER.lib``
integration SDC                 ``hermippe.MODE.CORNER.sdc``      ``hermippe.rev0_1_3.MODE.CORNER.sdc``
used by                         sign-off, every level             a flow report (``make
                                                                  platform-revision``), not a
                                                                  sign-off
==============================  ================================  ================================

Each view SPEF equals, below its header, the SPEF that sign-off extracted
from the same DEF in the same run (``make check-views-spef``). Each SPEF
carries its corner's capacitance scale in its unit (``*C_UNIT 1.12 PF`` at
the slow corner, ``1 PF`` at the typical one and ``0.88 PF`` at the fast
one), so your reader must honour the unit, not assume picofarads. Each
SPEF also declares the divider ``|``, as sign-off's does, because the flat
names keep the slash of their module paths (``lane\[0\]\.u_engine\.u_error/_208_``).
Read under a divider ``/`` such a name would be split, and its net would
not be found in the flat netlist.

The layout flows keep the bases that their layouts were closed on:

==============================  ================================  ================================
Layout flow                     Library                           Extraction
==============================  ================================  ================================
base and 125 MHz grade          the kit's, 0.1.4                  the router's own, about 0.3
                                                                  times sign-off's wire resistance
two-lane derivative             flow platform's copy, 0.1.3       sign-off's
ECO revision's guard stage      the kit's, 0.1.4                  the router's own
ECO revision's timing change    the kit's, 0.1.4                  sign-off's
and the metal-only stage
low-power level                 the kit's, 0.1.4, from synthesis  sign-off's from detailed
                                on                                routing on, and layer values
                                                                  fitted to sign-off's
                                                                  extraction at global routing
==============================  ================================  ================================

The low-power level's basis was measured against sign-off before the level
was laid out, on release 1.6's routed base, and again on the level's own
routed layout (``make lp-basis-offset``). Every path group within 3 ns of
failing, register groups and ports, setup and hold, at the slow and fast
corners, was compared with sign-off's worst slack, each corner timed in a
session of its own with every port budget counted from sign-off's
reference register:

===================  ==================  ==================  ==================
Layout               Register groups,    Input ports, ns     Output ports, ns
                     ns
===================  ==================  ==================  ==================
release 1.6's base   0.013 (setup),      0.003               0.002
(run r113)           0.007 (hold)
low-power level      0.006 (setup),      0.001               0.002
(run r116)           0.011 (hold)
===================  ==================  ==================  ==================

The global route of the level is timed on per-layer wire values fitted to
sign-off's extraction of release 1.6's base, which give 1.000 of its wire
resistance and 0.978 of its capacitance, where the router's own estimate
gave 0.315 of the resistance. Its slack is reported only: on the base it
read register groups up to 0.356 ns from sign-off, and on the level lane 2's
template loop 0.547 ns below it. The level's timing ECO repairs with
margins of 0.015 ns setup and 0.03 ns hold.

The views, the post-layout reports and the report at 0.1.3 open each
level's saved final database in sessions of their own, so they do not
change a layout stage's inputs.

The largest change of each level's views from release 1.5's is listed
below, corner by corner, for both sets. The new main set (0.1.4) and the new
set at 0.1.3 are both compared with release 1.5's main set (0.1.3), as the
column Against names. A model arc is compared at the new table's index
point, with the old table interpolated there. The figures come from
``scripts/view_changes.py`` on the views of commit 6065c24 against release
1.5 (160c614). In the main set, the largest arc change is the clock's
minimum period at the slow corner: +0.301 ns on the base, +0.180 ns on the
grade and +0.138 ns on the metal-only level. On the ECO revision it is the
link clock's minimum period (+0.116 ns), because the timing change
shortened lane 3's loop, and on the derivative the clock's minimum pulse
width (+0.136 ns). The set at 0.1.3 equals release
1.5's main set on the base, the grade and the derivative, apart from the
library names, and on the ECO revision and the metal-only level it shows
the timing change (the minimum period down by up to 0.200 ns). The largest
budget change is 0.060 ns (the ``-min`` input delay of ``adc*`` in ``func``
at the slow corner, derivative), which follows the clock arrival that the
budget counts from.

.. include:: view_changes.rst

The margin that each level keeps at the platform's revision is in the
section Platform's library revision below, and the README's targets table
gives both bases for every level.

Outline and notch
=================

The outline is the L of the Hermippe-ASE specification, section Floorplan,
frozen with the RTL. Its corners are, in um:

    (0, 0), (2766.72, 0), (2766.72, 1028.16), (1017.12, 1028.16),
    (1017.12, 2067.66), (0, 2067.66)

The notch is the north-east rectangle from (1017.12, 1028.16) to
(2766.72, 2067.66), 1,749.60 by 1,039.50 um. It is left for the
stimulator's current DACs, and the block has no row, cell, wire or supply
strap in it. The DEF carries the L as its die area.

The abstract presents the L as follows:

* ``SIZE 2766.72 BY 2067.66`` is the bounding box, because a LEF macro size
  is a rectangle.
* The L itself is an ``OBS`` polygon on the ``OVERLAP`` layer of the
  kit's technology LEF.
* The two legs of the L are obstructed on GatPoly, Cont, Metal1 to Metal5,
  Via1 to Via4, TopVia1 and TopMetal1. Each signal pin has an opening on its
  own layer that leaves 0.21 um of room on every side and reaches the
  outline, so you can route to it from outside. The TopMetal1 supply straps
  are cut out of the TopMetal1 obstruction.
* Nothing is obstructed in the notch. TopVia2 and TopMetal2 are not
  obstructed anywhere, because they are free for the chip's straps.
* The kit's LOCKED layers are not obstructed.

How your placer sees the block depends on what it reads. A tool that
honours obstructions on the overlap layer takes the polygon as the block's
outline and can place the stimulator in the notch. A tool that reads only
``SIZE`` sees the bounding box. For such a tool, give it the DEF's die area,
or put a placement blockage over the L and leave the notch open.

Pins
====

The block has 231 signal pins, all on the south and west edges of the L and
on the notch's south and west edges. No pin lies on the north or east edge.
Every pin touches the outline (flush), the notch pins included. A pin is a
rectangle of 0.20 by 0.72 um on Metal2 on the south edges and of 0.72 by
0.20 um on Metal3 on the west edges. Adjacent pins stand at least 0.96 um
apart on Metal2 and 0.84 um on Metal3. The ECO revision has exactly the same
pins.

Every signal pin of release 1.1 stands where release 1.0 put it, on the
same edge and layer and in the same order, and the outline and the macro
places are release 1.0's too. Sign-off's frozen check holds the base to
release 1.0's DEF for pins, pin order, outline and macro places, and found
0 changes in run r42. You can therefore keep the block's place and the
chip's routes to its pins from release 1.0, but take the antenna figures and
the obstructions from the release 1.1 abstract.

The tables below list the pins of each edge from the base abstract. A bus is
folded into one row (``name[msb:lsb]``) where its bits stand together on the
edge, and is listed bit by bit elsewhere. Positions are pin centres along
the edge, x on the south edges and y on the west edges. The bit order says
whether the lowest bit comes first along the edge, the highest, or neither.
Where it is mixed, the abstract gives the place of each bit.

Input pins carry ``ANTENNAGATEAREA``, the gate area that the pin's net
reaches inside the block. Each input drives one buffer, so the figure is
that buffer's input. Most inputs, ``stim_strobe`` and ``rst_n`` among them,
drive an ``sg13g2_buf_2`` (0.2132 um2). ``clk`` and ``link_clk`` each drive
only the root buffer of their tree, an ``sg13g2_buf_4`` (0.3146 um2). Output
pins carry ``ANTENNADIFFAREA``, the diffusion area of the cell that drives
the pin (0.7068 um2 for an ``sg13g2_buf_2``). Every pin also carries the
partial metal areas of its net inside the block. The views flow writes these
figures from the routed database, so that your router can judge the nets
that cross the edge.

Budgets count from the mean clock arrival at the block's port registers,
as the Hermippe-ASE interface states in its section Ports. An input budget
is the delay outside the block after the launching edge, and an output
budget is the time that the receiver needs before the next edge. Minimum
input delays and output hold requirements are 0 ns. The functional ports
keep their budgets in scan shift. The scan ports have budgets of 8 ns in
mode ``scan_shift`` and of 1 ns in mode ``func``, where nothing drives or
samples them. The resets are asynchronous and bounded only from their pins
to their own synchronizers, within 8.5 ns. ``scan_en`` is held constant in
each mode, so it has no budget.

.. include:: pins.rst

Supplies
========

The supply pins are the block's vertical TopMetal1 straps, 2.2 um wide. The
VDD and VSS straps alternate, and each net repeats every 37.8 um. The abstract
gives 74 straps of each net:

=====  =====  ======================  =====================================
Net    Count  Centre x, um            y extent, um
=====  =====  ======================  =====================================
VDD    26     36.03 to 981.03         7.34 to 2060.32 (the first three to
                                      2060.73)
VDD    47     1018.83 to 2757.63      7.34 to 1026.52
VDD    1      1007.12                 1069.11 to 1085.08
VSS    27     17.13 to 999.93         6.93 to 2060.32
VSS    46     1037.73 to 2738.73      6.93 to 1026.52
VSS    1      2751.32                 505.89 to 521.86
=====  =====  ======================  =====================================

The block assumes that the chip lays horizontal TopMetal2 straps, 10 um
wide, with VDD and VSS in turn every 100 um from y = 50 um, VDD first. Each
net then has a strap every 200 um, VDD at y = 50, 250, ..., 2050 um and VSS
at y = 150, 350, ..., 1950 um. The feed points are the places where a chip
strap crosses a TopMetal1 strap of the same net that covers its whole width.
There are 521 for VDD and 500 for VSS, and sign-off's static IR analysis
takes them as ideal supplies. The feed points are written by
``make power-sources`` from the routed base.

Static IR drop on the workload at the slow corner, against a limit of 3% per
rail:

============================  ================  ================  =========================================
Case                          VDD               VSS               Worst point, um
============================  ================  ================  =========================================
base, 100 um pitch (run r42)  0.414 mV, 0.038%  0.348 mV, 0.032%  VDD ``clkbuf_leaf_30_clk``
                                                                  (1069.68, 494.67), VSS
                                                                  ``clkbuf_4_0_0_clk`` (1966.04, 332.34)
ECO, 100 um pitch (run r43)   0.450 mV, 0.042%  0.352 mV, 0.033%  VDD and VSS ``clkbuf_leaf_30_clk``
                                                                  (1069.68, 494.67 and 491.79)
base, 200 um pitch (run r47)  0.417 mV, 0.039%  0.352 mV, 0.033%  the same cells as the base at 100 um
============================  ================  ================  =========================================

At the 200 um pitch (``make ir-200um``) each net has a chip strap every
400 um, with 297 feed points for VDD and 227 for VSS. The base's drop then
rises by 3 uV on VDD and 4 uV on VSS. Release 1.0 read 1.00 mV (0.093%) on
VSS at the 100 um pitch (run r22) and 1.05 mV (0.097%) at 200 um (run r20),
with 10.23 mW on the workload. The ECO revision was not judged at the
200 um pitch.

Clocks
======

``clk`` enters at the elbow of the south edge and ``link_clk`` on the west
edge. Each SRAM's clock pins take a branch of the tree that is earlier than
their interface registers, to meet the hold time of the macro inputs. The
branches of the far SRAMs start from a trunk on the output of the root
buffer, so ``clk``, like ``link_clk``, drives only the root buffer of its
tree (an ``sg13g2_buf_4``).

The clock report (``make clock-corners``) measures the insertion delay from
the clock port to every register clock pin at each corner, with the wires of
the views' parasitics:

==========================  ========  ====================  ====================  ====================
Clock pins                  Revision  Slow, ns              Typical, ns           Fast, ns
==========================  ========  ====================  ====================  ====================
``clk``, 3,837 registers    base      2.067 to 2.343,       1.335 to 1.529,       0.904 to 1.055,
                                      skew 0.276            skew 0.194            skew 0.151
``clk``, 3,841 registers    ECO       2.083 to 2.364,       1.345 to 1.543,       0.911 to 1.064,
                                      skew 0.280            skew 0.197            skew 0.152
``link_clk``, 86 registers  base      0.652 to 0.662,       0.419 to 0.426,       0.286 to 0.291,
                                      skew 0.011            skew 0.007            skew 0.006
``link_clk``, 86 registers  ECO       0.652 to 0.664,       0.419 to 0.427,       0.286 to 0.292,
                                      skew 0.012            skew 0.008            skew 0.006
SRAM clock pins (16)        base      1.019 to 1.362        0.663 to 0.914        0.449 to 0.652
SRAM clock pins (16)        ECO       1.023 to 1.388        0.666 to 0.933        0.451 to 0.654
==========================  ========  ====================  ====================  ====================

The arrivals include the clock gates, through which 3,631 of the base's
3,837 ``clk`` registers are clocked, so they are later than in release 1.0
(1.942 to 2.130 ns for the base at the slow corner).

Sign-off measures the port registers, from which the budgets count, at each
corner. Their port skew is their largest distance from the mean arrival,
against a limit of 0.5 ns for ``clk`` and 1.5 ns for ``link_clk`` in mode
``func``:

============  =========  ==============  ==============  ===============  ===============
Clock         Corner     Port registers  Mean arrival,   Port skew, ns,   Port skew, ns,
                                         ns, base (r42)  base (r42)       ECO (r43)
============  =========  ==============  ==============  ===============  ===============
``clk``       slow       214             2.171           0.133            0.136
``clk``       typical    214             1.367           0.091            0.094
``clk``       fast       214             0.900           0.068            0.069
``link_clk``  slow       11              0.638           0.012            0.012
``link_clk``  typical    11              0.406           0.007            0.006
``link_clk``  fast       11              0.275           0.003            0.003
============  =========  ==============  ==============  ===============  ===============

The worst clock transition inside the block is 107.3 ps in the base and
107.4 ps in the ECO revision, both at the typical corner, against sign-off's
150 ps (runs r42 and r43).

Sign-off drives every input, ``clk`` and ``link_clk`` included, with an
``sg13g2_buf_2``, so drive each clock pin at least as hard as that cell. The
constraints set no input transition on the clocks. In the slow timing model
the ``clk`` pin has a capacitance of 8.5 fF and ``link_clk`` of 5.9 fF
(6.5 fF and 14.4 fF in release 1.0). Their ``max_transition`` of 2.507 ns
is only the last index of the model's tables, not a checked limit, and the
clock-tree delays in the model are tables of the transition at the pin.

Clock gating
============

The block stops its own clocks. It contains 118 clock gates
(``sg13g2_slgcp_1``) on ``clk``, which stop each register bank and each SRAM
of the core while it has nothing to do, and it gates nothing on
``link_clk``. Every enable comes from the block's own registers, so the chip
sees no gated clock and no enable pin. The gates sit inside the clock tree
that the models and the clock report above describe, and sign-off times each
enable against its gate's clock like any other path, so you add no
constraint for them.

While ``scan_en`` is 1, the test enable of every gate holds it open, so
every flip-flop shifts at each edge of its chain's clock and the chains are
those of Scan. The integration SDC holds ``scan_en`` at 0 in mode ``func``
and at 1 in mode ``scan_shift``.

The gates are open while ``rst_n`` is asserted, so that every flip-flop
behind them takes its reset value at a ``clk`` edge. Keep both clocks
running during every reset, the first one after power-up included, as
Resets already requires.

Power now follows the activity of the lanes. The sign-off workload (the case
``workload``, and ``workload_eco`` for the ECO revision) runs eight frames
on all four lanes at 30 kS/s, with strobes and configuration writes, so each
lane is busy 2,048 of its 28,466 cycles. Sign-off's power check gives, at
the slow corner:

========  ============================  ============================
Revision  Release 1.0 (runs r22, r23)   Release 1.1 (runs r42, r43)
========  ============================  ============================
base      10.23 mW                      3.45 mW
ECO       10.27 mW                      3.49 mW
========  ============================  ============================

The activity comes from a simulation without cell delays, so glitch power
is left out. Power at other activity was not measured.

Integration constraints
=======================

Each mode has one integration SDC for each corner. It gives the block's
constraints with plain numbers in place of the sign-off procedure that finds
the mean clock arrival, and it names only ports and clocks. Every input and
output delay counts from the clock port, not from the port registers, with
that corner's clock arrival at a reference register near the mean. Read each
corner's SDC with the timing model of the same corner, so that your
multi-corner timing of the chip gives each corner its own file. For example,
``hermippe.func.slow.sdc`` gives ``adc*`` a ``-max`` input delay of 5.577 ns,
which is the budget of 3.4 ns plus the slow corner's late arrival of
2.177 ns, and a ``-min`` input delay of 1.897 ns, which is the slow corner's
early arrival. At the fast corner the same delays are 4.364 ns and 0.820 ns.

The clocks are propagated, so the timer takes the block's clock latency from
the models. Each reset gets an input delay of 0 ns on its own clock, so that
the model times its pin, and the bound of 8.5 ns from the pin stays its
limit. The file keeps sign-off's drivers and loads at the ports
(``sg13g2_buf_2`` and 15 fF). Replace them with your own when you time the
block in place.

The integration check (``make check-views``) reads each SDC with the model
of its corner and set, times it without a warning, and fails on a negative
setup or hold slack. The view check (run r105), on the views of commit
6065c24, gave these worst slacks. The setup slack of ``scan_shift`` is the
same at every corner to within 0.1 ns, 8.1 to 8.8 ns.

==============  ========  ===============  ===============  ===============  ===============
Level           Corner    ``func`` setup,  ``func`` hold,   ``func`` setup,  ``func`` hold,
                          0.1.4, ns        0.1.4, ns        0.1.3, ns        0.1.3, ns
==============  ========  ===============  ===============  ===============  ===============
base            slow      1.288            0.205            1.395            0.305
base            typical   2.228            0.081            2.312            0.158
base            fast      2.774            0.018            2.841            0.080
ECO             slow      1.279            0.198            1.389            0.300
ECO             fast      2.770            0.015            2.837            0.077
metal-only      slow      1.275            0.194            1.389            0.299
metal-only      fast      2.770            0.015            2.838            0.078
125 MHz grade   slow      1.480            0.247            1.539            0.309
125 MHz grade   fast      2.476            0.034            2.514            0.068
two-lane        slow      1.528            0.235            1.653            0.334
two-lane        fast      2.845            0.034            2.916            0.092
==============  ========  ===============  ===============  ===============  ===============

The hold slack of ``scan_shift`` equals that of ``func`` at every corner.
Note that a model holds only the paths through the block's ports. The
paths inside the block are closed by sign-off, and their margin at the
platform's revision is in the section Platform's library revision.

Release 1.0 gave each delay one number for all corners, the ``-max`` from
the slow corner's arrival and the ``-min`` from the fast corner's. Read with
the slow model, that file missed hold by 0.673 ns on ``stim_site[0]`` (run
r24), which sign-off met at every corner. The check's self-test writes such
a file from the current arrivals and requires the check to fail on it. In
run r46 it missed hold by 0.687 ns on ``adc1_sample[6]``.

The slacks read lower with the models than in sign-off (hold 0.074 ns at the
fast corner, run r42), because a model gives no credit for the clock path
common to launch and capture. The error is on the safe side.

Platform's library revision
===========================

Every level's routed database is also timed with the flow platform's copy
of the library, revision 0.1.3, on sign-off's extraction, one corner a
session, in both modes at three corners (``make platform-revision``, run
r105). This is a flow report, not a sign-off, for a chip that still signs
off with that copy. No level misses setup or hold at 0.1.3, and slew,
capacitance and fanout stay within the library's limits.

==============  ==============================  ==============================  ============================
Level           ``func`` setup, slow, ns        ``func`` hold, fast, ns         Loop by lane at 0.1.3, slow,
                (0.1.4 / 0.1.3)                 (0.1.4 / 0.1.3)                 ns
==============  ==============================  ==============================  ============================
base            +0.313 / +0.614                 +0.045 / +0.074                 +0.989 +0.973 +1.025 +1.039
ECO             +0.119 / +0.408                 +0.039 / +0.068                 +0.419 +0.474 +0.691 +0.408
metal-only      +0.070 / +0.265                 +0.039 / +0.068                 +0.403 +0.441 +0.355 +0.265
125 MHz grade   +0.090 / +0.270                 +0.068 / +0.091                 +1.249 +1.031 +0.331 +0.270
two-lane        +0.560 / +0.677                 +0.043 / +0.092                 +1.603 +1.500
==============  ==============================  ==============================  ============================

The hold column counts the output budgets' hold from the reference
register's early arrival, so it reads lower than sign-off's, which gives
the grade +0.089 ns at 0.1.4 against the report's +0.068 ns. Release 1.5's
ECO revision and metal-only level missed setup at 0.1.4 by 0.106 and
0.107 ns on lane 3's template loop, and both are closed there by the ECO
revision's timing change, which also raises their margin at 0.1.3 from
+0.209 to +0.408 ns and from +0.208 to +0.265 ns. The library alone moves
a loop by about 0.3 ns, so a margin at one revision says little about the
other.

Resets
======

``rst_n`` and ``link_rst_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer of their own clock. Each reset
reaches the far half of the clock-crossing bridge through that half's clock,
so both clocks must run as the Hermippe-ASE interface states in its section
Resets.

================  ===========  ==============================================
Reset             Minimum low  Clears
================  ===========  ==============================================
``rst_n``         200 ns       the core at once (ports to 0, register file to
                               its reset values), then the bridge's link half
                               within three ``link_clk`` edges
``link_rst_n``    100 ns       the parser and the bridge's link half at once,
                               then the bridge's core half within three
                               ``clk`` edges
================  ===========  ==============================================

When ``rst_n`` rises at least a setup time before a ``clk`` edge, the third
edge after the rise is edge R, the first that samples the ports. Strobes are
taken from R on. The lanes then clear their SRAMs for 512 cycles, so ADC
samples taken at edges R to R + 519 are ignored and give no output, and the
first sample judged by the frame rules is taken at R + 520. On the link
side, let T be the later rise of the two resets. The parser takes every byte
sampled at the fifth ``link_clk`` edge after T or later, never one at the
first or second, and may or may not take one at the third or fourth.

While ``scan_en`` is 1, both synchronizers are forced released and neither
reset acts. Keep ``scan_en`` at 0 in operation. The full rules are in the
Hermippe-ASE interface, section Resets.

Scan
====

Eight chains run from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6
shift on ``clk`` and chain 7 on ``link_clk``, and none inverts. The lengths
come from the scan check of the routed netlist of each revision
(``make final-checks`` and ``make eco-final-checks``), which traces the
chains and shifts a pattern through each:

=====  ============  ======  ======
Chain  Clock         Base    ECO
=====  ============  ======  ======
0      ``clk``       548     549
1      ``clk``       548     549
2      ``clk``       548     549
3      ``clk``       548     549
4      ``clk``       548     548
5      ``clk``       548     548
6      ``clk``       549     549
7      ``link_clk``  86      86
all                  3,923   3,927
=====  ============  ======  ======

The ECO revision splices each of the four flip-flops of its threshold
register into the shortest core chain, so chains 0 to 3 are one longer.

In mode ``scan_shift`` both clocks run at 25 MHz (40 ns) and ``scan_en`` is
1. In mode ``func`` it is 0. Both modes hold ``scan_en`` constant, so no
path from it is timed. Change ``scan_en`` only while ``clk`` and
``link_clk`` are stopped, because the delay through its buffer tree is not
reported. Sign-off's setup slack in scan shift at the slow corner is
4.341 ns in the base (run r42) and 3.898 ns in the ECO revision (run r43).

Registers
=========

Configuration arrives as six-byte packets on ``cmd_data``, checked by a
CRC-8, as the Hermippe-ASE interface states in its section Packets. There is
no read command. Only ``rst_n`` resets the registers.

=============  =====================  ==========  =====  ===========================================
Address        Field                  Bits        Reset  Takes effect
=============  =====================  ==========  =====  ===========================================
0x00 to 0x1F   group G step           data[2:0]   4      at the copy edge of lane G div 8
0x00 to 0x1F   group G blank length   data[13:8]  2      at the copy edge of lane G div 8, used by
                                                         the tracker update one edge later
0x20 to 0x23   lane L servo gain      data[3:0]   4      at the copy edge of lane L
0x24 (ECO)     outlier threshold k    data[3:0]   15     from the sample at which the write lands;
                                                         in the metal-only revision k = 15 turns
                                                         the guard off
0x24 (base)    reserved                                  a write is taken and has no effect
0x25 to 0xFF   none                                      ignored
=============  =====================  ==========  =====  ===========================================

The step, blank length and gain land in shadow registers, which each lane
copies to its active set at its frame boundary (edge F + 5), so a frame runs
with one configuration. A write whose check byte is taken more than 250 ns
before the copy edge applies at that boundary, and one taken after it at the
next. In between it applies at either.

The ECO's threshold k has no shadow copy. With its check byte sampled at a
``link_clk`` edge at time T, the parser tests the packet at the next
``link_clk`` edge and the bridge launches the request at the edge after,
T + 100 ns. k lands at the fourth or fifth ``clk`` edge strictly after
T + 100 ns, within 150 ns of T. With L the landing edge, every sample taken
at the ADC port at edge L - 2 or later is guarded with the new k, and every
earlier one with the old k. Only the samples of the two ``clk`` cycles of
that window may take either value. k is a start-up setting, and you should
write it before frames run.

Differences between the revisions
---------------------------------

====================================  ==================================  ==================================
Item                                  Base                                ECO
====================================  ==================================  ==================================
template update                       every processed sample in RESUME    skipped for a raw sample of 0 or
                                                                          4095, or for an error ``|d|`` of
                                                                          2^k or more
address 0x24                          reserved                            threshold k, reset 15
flip-flops                            3,923 (run r42)                     3,927 (run r43)
scan chains 0 to 3                    548 each                            549 each
cells after synthesis                 15,481 (run r42)                    15,961 (run r43)
placed cells                          21,412 (run r42)                    21,648 (run r43)
cells added by the ECO                                                    236 added, 0 moved or removed,
                                                                          240 spare gates taken (limit 300
                                                                          added or moved)
outline, pins, clock tree, placement  outline, pins, pin order and        the base's, 0 changes in
                                      macro places of release 1.0, 0      sign-off's frozen check (run r43)
                                      changes in sign-off's frozen
                                      check (run r42)
setup slack, slow corner              +0.614 ns (run r42)                 +0.210 ns (run r43)
hold slack, fast corner               +0.074 ns (run r42)                 +0.067 ns (run r43)
power on the workload                 3.45 mW (run r42)                   3.49 mW (run r43)
====================================  ==================================  ==================================

Slacks come from sign-off with extracted wires and 5% derates. Sign-off of
run r43 counts the same 236 cells against the limit of 300.

Metal-only revision
===================

Release 1.2 delivers a metal-only revision of the ECO revision. Its base
layers are those of release 1.1's ECO revision: every cell keeps its master,
place and orientation, fill included, and only wires and vias on Metal1 to
Metal5 change. At k = 15, the reset value, the outlier guard is off, so the
revision gives the base's traces after a core reset until you write k below
15. k = 0 to 14 keep the ECO revision's rule, and a write of k lands in the
same window.

With the revision you receive the mask list, written by ``make mask-list``
from the ECO revision's GDS and the new one, which counts the changed shapes
of each layer. Nine masks change, and the front-end layers, TopVia1,
TopMetal1, TopVia2 and TopMetal2 do not. The counts below come from the
views' GDS files (run r54). On the merged files, with the library cells
drawn, the same nine layers differ and Metal1 counts 84 changed polygons
(run r55).

=========  ========  ================  ===============================================
Layer      GDS       Changed polygons  Why it changes
=========  ========  ================  ===============================================
Metal1     8/0       79                pin access of the 72 moved pins and of the
                                       rerouted nets
Via1       19/0      95                the same pins
Metal2     10/0      245               the rerouted nets' local wires
Via2       29/0      272
Metal3     30/0      193
Via3       49/0      127               the nets of d[15] and the lane pairs'
                                       at_or_above[14], rerouted as a whole, which
                                       run across the lanes on Metal4 and Metal5
Metal4     50/0      141
Via4       66/0      141
Metal5     67/0      68
=========  ========  ================  ===============================================

What stays and what changes in the views:

======================  ==============================================================
View                    Metal-only revision against the ECO revision
======================  ==============================================================
abstract (LEF)          the same outline, pins, antenna figures and obstructions; only
                        the header line differs
timing models           the same pins and timing arcs at every corner, with delays
                        from the new wires
integration SDC         the same constraints, with budgets counted from another
                        reference register (the one nearest the mean clock arrival
                        after extraction), so input and output delays move by up to
                        19 ps
netlists                20 spare gates connected and 6 tie cells left without a
                        reader, with 72 pins moved; no instance added or removed
======================  ==============================================================

Figures of the revision come from the whole sign-off run r52 (SIGNOFF PASS):
setup +0.209 ns at the slow corner, hold +0.067 ns at the fast corner,
3.49 mW on the workload and an IR drop of 0.042%, all within a few
picoseconds or microwatts of the ECO revision's. Read with the models, its
integration SDC meets setup by 1.448 ns and hold by 0.029 ns at every corner
(run r53).

125 MHz grade
=============

Release 1.3 delivers ``hermippe-125``, a grade of the metal-only revision's
function closed at 125 MHz (``clk`` at 8.0 ns), for a chip whose core clock
runs faster. Its ports, its behaviour and its registers are those of the
metal-only revision, so k = 15 turns the outlier guard off. The front end's
conversions, the frame rate and the stimulator keep their timing, so a frame
of 256 cycles takes 2.05 us.

The grade is pin-compatible with release 1.2's abstract. Its outline, pins,
pin shapes, layers and pin order are release 1.0's, which sign-off's frozen
check holds against release 1.0's frame (run r67), and the view check holds
the abstract to the routed DEF (run r69), so it drops into the same slot of
the chip. It is a full mask set: every cell, wire and the clock tree are its
own, synthesized and placed anew. Its antenna figures, obstructions, timing
models and integration SDC are its own, and you must time the chip with its
views, not with release 1.2's. The views are committed in
``views/hermippe_125`` and built with::

    make meco-rtl level-125-route_eco level-125-gds views-hermippe_125

The port budgets stay in nanoseconds as at 117.6 MHz, because the
neighbours' delays do not shrink with the core clock. Only the period and
the bounds on the resets and crossings change.

=============================  ====================  ==============================================
Item                           Metal-only revision   125 MHz grade
=============================  ====================  ==============================================
``clk`` period, setup          8.5 ns, 0.255 ns      8.0 ns, 0.24 ns
uncertainty
ADC in, DAC out, strobes in,   3.4, 3.8, 3.0, 4.6,   3.4, 3.8, 3.0, 4.6, 25 ns
corrected samples out,         25 ns
commands in on ``link_clk``
bound on ``rst_n``,            8.5 ns                8.0 ns
``link_rst_n`` and the
crossings
link clock, scan shift         20 MHz, 25 MHz        20 MHz, 25 MHz
setup, slow corner             +0.209 ns (run r52)   +0.270 ns (run r67)
hold, fast corner              +0.067 ns (run r52)   +0.104 ns (run r67)
power on the workload          3.49 mW at 117.6 MHz  3.66 mW at 125 MHz (run r67)
static IR drop                 0.042% (run r52)      0.056% (run r67)
integration SDC with the       setup +1.448 ns,      setup +1.572 ns, hold +0.059 ns (run r69)
models, worst corner           hold +0.029 ns (r53)
=============================  ====================  ==============================================

At the slow corner the grade's integration SDC counts the ADC inputs'
budget as an input delay of 5.619 ns and the corrected samples' as an output
delay of 2.637 ns from the ``clk`` port, against 5.589 ns and 2.677 ns for
the metal-only revision, because each level's delays count from its own
period and its own clock arrival at the port registers. Read each file with
the model of its own corner, as for the other revisions.

Two-lane derivative
===================

``hermippe-2lane`` is the block for a chip whose front end has two ADC
lanes instead of four. Its figures come from the whole sign-off run r82 on
commit dc777ce, unless another source is named with them. Each lane owns 512 channels in 16 groups of 32 and
takes one sample per cycle, so a frame takes 512 cycles and the block still
serves 1,024 channels. Its function is the metal-only revision's, so k = 15
(the reset value) turns the outlier guard off. It runs ``clk`` at 117.6 MHz
(8.5 ns) and ``link_clk`` at 20 MHz, in an L of its own around the same
notch. Its top module is ``hermippe_2lane``, and every view is named after
it, so your chip library can hold it beside the four-lane block. Its
behaviour at two lanes is given in the Hermippe-ASE specification, section
Two-lane derivative.

What differs from the four-lane block
-------------------------------------

=============================  ==================================  ==================================
Item                           Four-lane block                     Two-lane derivative
=============================  ==================================  ==================================
top module, view names         ``hermippe``                        ``hermippe_2lane``
lanes, channels a lane         4, 256 in 8 groups                  2, 512 in 16 groups
signal pins                    231                                 137
``dacL_channel``               8 bits                              9 bits
frame                          256 cycles                          512 cycles
last DAC code of a frame       261 cycles (2,218.5 ns) after the   517 cycles (4,394.5 ns) after the
                               first sample                        first sample, against 6 us
address 0x20 to 0x23           servo gain of lanes 0 to 3          0x20 and 0x21 gains of lanes 0 and
                                                                   1, 0x22 and 0x23 reserved
SRAM macros                    8 single-port 512x64, 4 two-port    8 single-port 512x64, 2 two-port
                               256x32                              512x32
bounding box                   2,766.72 x 2,067.66 um              2,766.72 x 1,942.92 um
=============================  ==================================  ==================================

The template macros are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` in both blocks,
and the derivative's offset servo takes one ``RM_IHPSG13_2P_512x32_c2_bm_bist``
a lane in place of the ``RM_IHPSG13_2P_256x32_c2_bm_bist``. Your merge must
therefore also hold the 512x32 macro's layout. A reserved address takes a
write and ignores it, like every other unused address. The latency stays 5
cycles to the corrected-sample port and 6 to the DAC port, and the reset
clear ends at edge R + 520 as before. Global group G (``stim_site``) is
local group ``G mod 16`` of lane ``G div 16``. The derivative is not
pin-compatible with any other level, so you must place it and route to it
from its own abstract.

Outline and notch
-----------------

The DEF carries the L as its die area, and the abstract gives it as the
``OVERLAP`` polygon. Its corners are, in um:

    (0, 0), (2766.72, 0), (2766.72, 903.42), (1017.12, 903.42),
    (1017.12, 1942.92), (0, 1942.92)

The notch is the north-east rectangle from (1017.12, 903.42) to
(2766.72, 1942.92), 1,749.60 by 1,039.50 um, the size of the four-lane
block's. The L is 124.74 um lower than the four-lane one, so the notch
starts at y = 903.42 um, not at 1,028.16 um. The abstract's ``SIZE`` is the
bounding box, 2766.72 by 1942.92 um. Obstructions, pin openings and the
layers left to the chip follow the rules of Outline and notch, and the view
check found the abstract's 445 obstructions clear of the notch.

The ten macros stand as follows (lower-left corners from the routed DEF):

=====================================  ==================================  ===============
Macros                                 Lower-left corners, um              Place
=====================================  ==================================  ===============
lane 0 template store, macros 0 to 3   x = 172.32, y = 990.36, 1232.28,    west column
                                       1466.64, 1708.56
lane 1 template store, macros 0 and 1  x = 1077.12, y = 427.14, 669.06     below the notch
lane 1 template store, macros 2 and 3  x = 1921.92, y = 427.14, 669.06     below the notch
servo SRAMs of lanes 0 and 1           x = 271.2, y = 41.58, 313.74        south-west
=====================================  ==================================  ===============

Pins
----

The derivative has 137 signal pins on the same four edges as the four-lane
block. A pin is a rectangle of 0.20 by 0.72 um on Metal2 on the south edges
and of 0.72 by 0.20 um on Metal3 on the west edges, and every pin touches
the outline. No pin lies on the north or east edge. The places come from
the pin table of the level (``flow/levels/hermippe_2lane_pins.txt``), and
all 137 agree with the routed DEF in layer, centre and size. The tables
below were written by ``scripts/pin_table.py`` from the committed abstract,
which the view check holds to the DEF. Positions are pin centres along the
edge.

The south edge (y = 0) holds 66 pins, with x positions:

=====================  ====  =========  ========  =========  ======  =================  =======  =================================================
Pins                   Bits  First, um  Last, um  Bit order  Layer   Antenna area, um2  Clock    Budget
=====================  ====  =========  ========  =========  ======  =================  =======  =================================================
``adc0_sample[11:0]``  12    150.24     171.36    lsb first  Metal2  gate 0.2132        ``clk``  input 3.4 ns
``adc0_valid``         1     173.28     173.28               Metal2  gate 0.2132        ``clk``  input 3.4 ns
``adc0_frame_start``   1     175.2      175.2                Metal2  gate 0.2132        ``clk``  input 3.4 ns
``dac0_code[7:0]``     8     177.12     190.56    lsb first  Metal2  diffusion 0.7068   ``clk``  output 3.8 ns
``dac0_channel[8:0]``  9     192.48     207.84    lsb first  Metal2  diffusion 0.7068   ``clk``  output 3.8 ns
``dac0_valid``         1     209.76     209.76               Metal2  diffusion 0.7068   ``clk``  output 3.8 ns
``rst_n``              1     987.84     987.84               Metal2  gate 0.1807        none     asynchronous, 8.5 ns to its synchronizer
``clk``                1     1046.4     1046.4               Metal2  gate 0.3146                 clock, period 8.5 ns in func, 40 ns in scan shift
``adc1_sample[11:0]``  12    1860.48    1881.6    lsb first  Metal2  gate 0.2132        ``clk``  input 3.4 ns
``adc1_valid``         1     1883.52    1883.52              Metal2  gate 0.2132        ``clk``  input 3.4 ns
``adc1_frame_start``   1     1885.44    1885.44              Metal2  gate 0.2132        ``clk``  input 3.4 ns
``dac1_code[7:0]``     8     1887.36    1900.8    lsb first  Metal2  diffusion 0.7068   ``clk``  output 3.8 ns
``dac1_channel[8:0]``  9     1902.72    1918.08   lsb first  Metal2  diffusion 0.7068   ``clk``  output 3.8 ns
``dac1_valid``         1     1920       1920                 Metal2  diffusion 0.7068   ``clk``  output 3.8 ns
=====================  ====  =========  ========  =========  ======  =================  =======  =================================================

The west edge (x = 0) holds 62 pins, with y positions:

===========================  ====  =========  ========  =========  ======  ==========================  ============  ================================================
Pins                         Bits  First, um  Last, um  Bit order  Layer   Antenna area, um2           Clock         Budget
===========================  ====  =========  ========  =========  ======  ==========================  ============  ================================================
``corrected0_sample[13:0]``  14    300.3      311.22    lsb first  Metal3  diffusion 0.7068            ``clk``       output 4.6 ns
``corrected0_blank``         1     312.06     312.06               Metal3  diffusion 0.7068            ``clk``       output 4.6 ns
``corrected0_valid``         1     312.9      312.9                Metal3  diffusion 0.7068            ``clk``       output 4.6 ns
``corrected0_frame_start``   1     313.74     313.74               Metal3  diffusion 0.7068            ``clk``       output 4.6 ns
``corrected1_sample[13:0]``  14    331.38     342.3     lsb first  Metal3  diffusion 0.7068 to 0.7086  ``clk``       output 4.6 ns
``corrected1_blank``         1     343.14     343.14               Metal3  diffusion 0.7086            ``clk``       output 4.6 ns
``corrected1_valid``         1     343.98     343.98               Metal3  diffusion 0.7086            ``clk``       output 4.6 ns
``corrected1_frame_start``   1     344.82     344.82               Metal3  diffusion 0.7086            ``clk``       output 4.6 ns
``cmd_data[7:0]``            8     904.26     910.14    lsb first  Metal3  gate 0.2132                 ``link_clk``  input 25 ns
``cmd_valid``                1     910.98     910.98               Metal3  gate 0.2132                 ``link_clk``  input 25 ns
``link_clk``                 1     911.82     911.82               Metal3  gate 0.3146                               clock, period 50 ns in func, 40 ns in scan shift
``link_rst_n``               1     912.66     912.66               Metal3  gate 0.7254                 none          asynchronous, 8.5 ns to its synchronizer
``scan_in[0]``               1     1104.18    1104.18              Metal3  gate 0.2132                 ``clk``       input 1 ns in func, 8 ns in scan shift
``scan_out[0]``              1     1105.02    1105.02              Metal3  diffusion 0.7086            ``clk``       output 1 ns in func, 8 ns in scan shift
``scan_in[1]``               1     1105.86    1105.86              Metal3  gate 0.2132                 ``clk``       input 1 ns in func, 8 ns in scan shift
``scan_out[1]``              1     1106.7     1106.7               Metal3  diffusion 0.7068            ``clk``       output 1 ns in func, 8 ns in scan shift
``scan_in[2]``               1     1107.54    1107.54              Metal3  gate 0.2132                 ``clk``       input 1 ns in func, 8 ns in scan shift
``scan_out[2]``              1     1108.38    1108.38              Metal3  diffusion 0.7068            ``clk``       output 1 ns in func, 8 ns in scan shift
``scan_in[3]``               1     1109.22    1109.22              Metal3  gate 0.2132                 ``clk``       input 1 ns in func, 8 ns in scan shift
``scan_out[3]``              1     1110.06    1110.06              Metal3  diffusion 0.7068            ``clk``       output 1 ns in func, 8 ns in scan shift
``scan_in[4]``               1     1110.9     1110.9               Metal3  gate 0.2132                 ``clk``       input 1 ns in func, 8 ns in scan shift
``scan_out[4]``              1     1111.74    1111.74              Metal3  diffusion 0.7068            ``clk``       output 1 ns in func, 8 ns in scan shift
``scan_in[5]``               1     1112.58    1112.58              Metal3  gate 0.2132                 ``clk``       input 1 ns in func, 8 ns in scan shift
``scan_out[5]``              1     1113.42    1113.42              Metal3  diffusion 0.7086            ``clk``       output 1 ns in func, 8 ns in scan shift
``scan_in[6]``               1     1114.26    1114.26              Metal3  gate 0.2132                 ``clk``       input 1 ns in func, 8 ns in scan shift
``scan_out[6]``              1     1115.1     1115.1               Metal3  diffusion 0.7068            ``clk``       output 1 ns in func, 8 ns in scan shift
``scan_in[7]``               1     1115.94    1115.94              Metal3  gate 0.2132                 ``link_clk``  input 1 ns in func, 8 ns in scan shift
``scan_out[7]``              1     1116.78    1116.78              Metal3  diffusion 0.7086            ``link_clk``  output 1 ns in func, 8 ns in scan shift
``scan_en``                  1     1117.62    1117.62              Metal3  gate 0.2132                 none          static, 0 in func, 1 in scan shift
===========================  ====  =========  ========  =========  ======  ==========================  ============  ================================================

The stimulator's pins lie on the notch's edges at its inner corner:

==================  ====  =========  ========  =========  ======  =================  =======  ==========
Pins                Bits  First, um  Last, um  Bit order  Layer   Antenna area, um2  Clock    Budget
==================  ====  =========  ========  =========  ======  =================  =======  ==========
``stim_strobe``     1     1029.12    1029.12              Metal2  gate 0.2132        ``clk``  input 3 ns
``stim_slot[2:0]``  3     1037.28    1053.12   lsb first  Metal2  gate 0.2132        ``clk``  input 3 ns
``stim_site[4:0]``  5     915.6      947.52    lsb first  Metal3  gate 0.2132        ``clk``  input 3 ns
==================  ====  =========  ========  =========  ======  =================  =======  ==========

``stim_strobe`` and ``stim_slot`` stand on the notch's south edge
(y = 903.42 um, x positions), and ``stim_site`` on its west edge
(x = 1017.12 um, y positions).

Budgets and clocks
------------------

The port budgets are those of the four-lane block, counted from the mean
clock arrival at the port registers (see Pins). Minimum input delays and
output hold requirements are 0 ns, and ``scan_en`` is held constant in each
mode, so it has no budget. The clocks are those of the four-lane block, with
``clk`` at 8.5 ns and ``link_clk`` at 50 ns in mode ``func`` and both at
40 ns in mode ``scan_shift``. ``clk`` and ``rst_n`` enter the south edge
between the two lanes' front-end pins, and ``link_clk`` the west edge beside
the command stream.

The integration SDC counts every budget from the clock port, with the clock
arrival at a reference register near the mean. The arrivals in mode
``func`` are those that the views' sessions wrote into
``build/views/work/hermippe_2lane/latency.func.CORNER.tcl``:

=========  ==========================  ===========================
Corner     ``clk`` early, late, ns     ``link_clk`` early, late, ns
=========  ==========================  ===========================
slow       2.257, 2.494                0.547, 0.604
typical    1.419, 1.568                0.351, 0.388
fast       0.952, 1.052                0.241, 0.266
=========  ==========================  ===========================

``hermippe_2lane.func.slow.sdc`` therefore gives ``adc*`` a ``-max`` input
delay of 5.894 ns (3.4 ns plus 2.494 ns) and a ``-min`` of 2.257 ns, and
``corrected*`` a ``-max`` output delay of 2.343 ns (4.6 ns less 2.257 ns).
At the fast corner the ``adc*`` delays are 4.452 ns and 0.952 ns.

Views
-----

The derivative delivers the views of every other level, named after its
top (``hermippe_2lane.lef``, ``hermippe_2lane.CORNER.lib``,
``hermippe_2lane.MODE.CORNER.sdc``, the set at the platform's revision
``hermippe_2lane.rev0_1_3.*``, ``layout.sha256``, ``timing.sha256`` and the
large views ``.gds``, ``.def``, ``.odb``, ``.v``, ``.pg.v`` and
``.CORNER.spef``). The small ones are committed in
``views/hermippe_2lane``. You build all of them into
``build/views/hermippe_2lane`` from the routed derivative with::

    make level-2lane-route_eco level-2lane-gds views-hermippe_2lane

``make update-views-2lane`` copies the committed timing views into
``views/hermippe_2lane`` after a change of their basis, and sign-off
compares them with the ones just built, as for the other levels. The
Liberty libraries are named ``hermippe_2lane_slow``, ``hermippe_2lane_typ``
and ``hermippe_2lane_fast``, and ``hermippe_2lane_rev0_1_3_slow`` and so on
in the set at 0.1.3.

The derivative's layout flow times its routed stages with the platform's
library (0.1.3) on sign-off's extraction (section Timing bases), and it was
repaired against that timing with a margin of only 0.015 ns setup and
0.03 ns hold. Those margins hold at 0.1.3 alone. At 0.1.4, the basis of its
main views and of sign-off, the derivative keeps +0.560 ns of setup and
+0.043 ns of hold. Its set at 0.1.3 equals release 1.5's main set.

Read each corner's SDC with the model of the same corner. The view check
(``make check-views``, run r105) read the committed main views of this
section (0.1.4) with their models, and gave these worst slacks:

=========  ===============  ===============  ===============  ===============
Corner     ``func`` setup   ``func`` hold    ``scan_shift``   ``scan_shift``
           slack, ns        slack, ns        setup slack, ns  hold slack, ns
=========  ===============  ===============  ===============  ===============
slow       1.528            0.235            8.162            0.235
typical    2.366            0.112            8.297            0.112
fast       2.845            0.034            8.365            0.034
=========  ===============  ===============  ===============  ===============

The check also held the abstract to the routed DEF (139 pins, 2 of them
supply). Its self-test rejects a derivative's abstract with
``dac1_channel[8]`` moved by 1 um, the four-lane abstract read against the
derivative's DEF, an SDC that names the four-lane port ``adc3_sample[0]``,
and an SDC with the fast corner's arrivals in its ``-min`` delays, which
missed hold by 0.958 ns on ``stim_site[2]`` at the slow corner.

Supplies
--------

The supply pins are vertical TopMetal1 straps, 2.2 um wide, with VDD and
VSS in turn and each net repeating every 37.8 um, as in the four-lane
block. The abstract gives 74 straps of each net:

=====  =====  ======================  ===========================================
Net    Count  Centre x, um            y extent, um
=====  =====  ======================  ===========================================
VDD    26     36.03 to 981.03         7.34 to 1935.58
VDD    47     1018.83 to 2757.63      7.34 to 901.78
VDD    1      1007.12                 948.15 to 971.68
VSS    27     17.13 to 999.93         6.93 to 1935.99
VSS    46     1037.73 to 2738.73      6.93 to 901.78
VSS    1      2751.32                 384.93 to 408.46
=====  =====  ======================  ===========================================

With the chip's TopMetal2 straps assumed as in Supplies (10 um wide, VDD and
VSS in turn every 100 um from y = 50 um, VDD first), the feed points are
the 495 crossings of VDD and the 427 of VSS that
``signoff/hermippe_2lane.power.toml`` lists. They were written by ``make
2lane-power-sources`` from the derivative's own grid, and sign-off's static
IR analysis takes them as ideal supplies. If your grid differs, the feed
points must be written again for it. With these feed points the static drop
on the workload at the slow corner is 0.039% (0.42 mV), and the block draws
3.497 mW on the workload (run r82).

Low-power level
===============

Release 1.7 delivers ``hermippe-lp``, a level of the metal-only revision's
function that puts the whole block to sleep between frames. Its figures
come from the whole sign-off run r118 on commit 68802a8 (SIGNOFF PASS),
unless another source is named with them. Its ports, its behaviour and its
registers are those of the metal-only revision, cycle for cycle, so k = 15
turns the outlier guard off, and the chip sees no sleep at any port: no
pin is added, and every output takes the value and the cycle that it takes
in the metal-only revision. It runs ``clk`` at 117.6 MHz (8.5 ns) and
``link_clk`` at 20 MHz, and keeps the port budgets of the other four-lane
levels.

The level is pin-compatible with release 1.2's abstract. Its outline, pins,
pin shapes, layers and pin order are release 1.0's, which sign-off's frozen
check holds against release 1.0's frame (0 changes in run r118), so it drops
into the same slot of the chip. It is a full mask set: every cell, wire and
the clock tree are its own, synthesized and placed anew. Its antenna
figures, obstructions, timing models and integration SDC are its own, and
you must time the chip with its views, not with release 1.2's.

Sleep between frames
--------------------

One clock gate beside the ``clk`` pin (``u_sleep_gate``) stops the clock of
every unit while the block is quiescent, below the gates of release 1.1.
It opens at the edge that takes an ADC sample, a strobe or a configuration
write, so each reaches its first gated stage at the same edge as in the
metal-only revision, and it closes one edge after the last unit falls
quiescent. A lane falls quiescent when its gap count saturates, 33 edges
after its last sample, which is after the end of its boundary sequence.
The gate is open while ``rst_n`` is asserted, through the SRAM clear after
each reset, and while ``scan_en`` is 1, so Resets and Scan hold as for the
other levels, and you keep both clocks running during every reset.

Only the registers that must see a port, a reset or the link side at every
edge stay on the free ``clk``: each lane's ADC valid and frame-start registers, the strobe
register, the core reset synchronizer, the bridge's core half and six
awake flags, 24 flip-flops in all. The ADC sample, site and slot registers
load through gates enabled by their ports (``adcL_valid`` and
``stim_strobe``). The 86 flip-flops on ``link_clk`` are not gated, as in
the other levels.

On the workload the sleep gate is open on 10.09% of the edges (run r114),
and the level draws 2.343 mW, against 3.522 mW for the metal-only revision
at the kit's library revision 0.1.4 (run r106). Of that, 0.313 mW is the
always-on tree: the trunk from the ``clk`` port to the sleep gate, the
five port gates and the 24 free flip-flops, and the ``link_clk`` tree.
Power at other activity was not measured, and rises with the share of
edges at which a lane holds samples.

Views
-----

The level delivers the views of the other levels, named as the base's
(``hermippe.lef``, ``hermippe.CORNER.lib``, ``hermippe.MODE.CORNER.sdc``,
the set at the platform's revision ``hermippe.rev0_1_3.*``,
``layout.sha256``, ``timing.sha256`` and the large views). The small ones
are committed in ``views/hermippe_lp``. The main set is on sign-off's
basis at the kit's library revision 0.1.4, and the set at 0.1.3 is written
on the same wires (see Timing bases). Sign-off compares the committed views
with the ones just built, and the view checks pass on the level. You build
them into ``build/views/hermippe_lp`` with::

    make level-lp-route_eco level-lp-gds views-hermippe_lp

``make update-views-lp`` copies the committed timing views into
``views/hermippe_lp`` after a change of their basis.

===============================  ======================  ======================
Item                             Metal-only revision     Low-power level
===============================  ======================  ======================
setup, slow corner               +0.070 ns (run r110)    +0.451 ns
hold, fast corner                +0.039 ns (run r110)    +0.093 ns
``clk`` pin in the slow model    8.8 fF                  5.4 fF
``link_clk`` pin in the slow     5.9 fF                  16.6 fF
model
``adc*`` input delay in          5.750 ns, 2.030 ns      5.905 ns, 2.152 ns
``hermippe.func.slow.sdc``,
``-max`` and ``-min``
``clk`` port registers, mean     214, 2.194 ns,          213, 2.333 ns,
arrival and port skew, slow      0.135 ns                0.117 ns
scan chains 0 to 6, chain 7      549, 549, 549, 549,     549, 550, 549, 550,
                                 548, 548, 549, and 86   549, 550, 550, and 86
flip-flops                       3,927                   3,933
static IR drop on the workload   0.042% (run r110)       0.032%
power on the workload            3.522 mW (run r110)     2.343 mW
===============================  ======================  ======================

The integration SDC counts each budget from the level's own clock arrival
at a reference register, which comes later than the metal-only revision's,
so at the slow corner its input and output delays differ from that
revision's by 0.12 to 0.16 ns. Read each corner's SDC with the model of the
same corner.

Supplies
--------

The supply straps, their pins and the feed points are those of the
four-lane block (see Supplies). With the assumed chip straps, the static
drop on the workload at the slow corner is 0.345 mV (0.032%) on VDD and
0.322 mV (0.030%) on VSS, at a buffer of the always-on trunk.

The wake step is a supply event that your grid must carry. When the sleep
gate opens, the whole gated tree and the registers behind it start within
one cycle, from a block in which only the always-on tree, the free
flip-flops and the link side were running. The tree under the gate draws
0.414 mW averaged over the workload, which is about 4.1 mW over the 10.09%
of edges at which it runs, and it stops as abruptly one edge after the
block is quiescent. Sign-off's static drop
check averages over the workload and does not see the step, and no dynamic
analysis of it was run. Judge it in your own analysis of the chip's grid,
with the block's decoupling and the straps that you lay over it.

One-macro derivative
====================

Release 1.8 delivers ``hermippe-1k``, the low-power level with one template
SRAM a lane in place of two. Its figures come from the whole sign-off run
r132 on commit dae5ec5, unless another source is
named with them. Its top module is ``hermippe_1k``, and every view is named
after it, so your chip library can hold it beside the four-lane block. It
keeps the four-lane block's 231 ports, their clocks, budgets and edges, and
every output takes the value and the cycle that it takes on the low-power
level, so k = 15 turns the outlier guard off. The one exception is the SRAM
clear after reset (see Clear after reset below). It runs ``clk`` at
117.6 MHz (8.5 ns) and ``link_clk`` at 20 MHz.

The derivative is not pin-compatible with the other four-lane levels. Its
outline and its pin positions are its own, frozen at its RTL freeze in a
frame of its own that sign-off's frozen check holds, so you must place it
and route to it from its own abstract. It is a full mask set: every cell,
wire and macro place and the clock tree are its own. The Hermippe-ASE
specification gives its store, clear, floorplan and bench in section
One-macro derivative.

What differs from the low-power level
-------------------------------------

=============================  ====================================  ====================================
Item                           Low-power level                       One-macro derivative
=============================  ====================================  ====================================
top module, view names         ``hermippe``                          ``hermippe_1k``
template SRAM                  ``RM_IHPSG13_1P_512x64_c2_bm_bist``   ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
template SRAMs a lane          2                                     1
SRAM macros                    12                                    8
SRAM clear after a core reset  512 cycles                            1,024 cycles
first sample judged            edge R + 520                          edge R + 1,032
outline, pins and pin order    release 1.0's                         its own
bounding box                   2,766.72 x 2,067.66 um                2,766.72 x 1,958.04 um
cells at synthesis             16,015 (run r125)                     15,091 (run r126)
flip-flops                     3,933 (run r118)                      4,169 (run r126)
setup, slow corner             +0.451 ns (run r125)                  +0.906 ns
hold, fast corner              +0.093 ns (run r125)                  +0.092 ns
power on the workload          2.343 mW (run r125)                   2.168 mW
=============================  ====================================  ====================================

The offset servo keeps one ``RM_IHPSG13_2P_256x32_c2_bm_bist`` a lane. Your
merge must hold the 1024x64 macro's layout, which no other level uses.

Sleep and the clear
-------------------

The derivative sleeps between frames exactly as the low-power level does
(see Low-power level). ``u_sleep_gate`` beside the ``clk`` pin stops every
unit while the block is quiescent, it opens at the edge that takes an ADC
sample, a strobe or a configuration write, and the chip sees no sleep at
any port.

After each core reset every lane clears the 1,024 words of its template
SRAM, which takes 1,024 cycles. Samples taken at edges R to R + 1,031 are
ignored and give no output, and the first sample that the frame rules judge
is taken at edge R + 1,032 (Hermippe-ASE interface, section Resets). An
ignored sample restarts the gap count, so the first frame after a reset is
accepted only when it starts at R + 1,032 or later after 32 empty cycles.
Strobes are taken from edge R as on the other levels. The sleep gate stays
open through reset and the whole clear.

Outline and notch
-----------------

The DEF carries the L as its die area, and the abstract gives it as the
``OVERLAP`` polygon. Its corners are, in um:

    (0, 0), (2766.72, 0), (2766.72, 918.54), (1017.12, 918.54),
    (1017.12, 1958.04), (0, 1958.04)

The notch is the north-east rectangle from (1017.12, 918.54) to
(2766.72, 1958.04), 1,749.60 by 1,039.50 um, the size of the
four-lane block's. The abstract's ``SIZE`` is the bounding box, 2,766.72 by
1,958.04 um. Obstructions, pin openings and the layers left to the
chip follow the rules of Outline and notch.

Each lane's template SRAM stands above its servo SRAM in a column of its
own (lower-left corners from the routed DEF):

===========================  ===========  ==================================  ===========================
Macros                       x, um        y, um (template, servo)             Place
===========================  ===========  ==================================  ===========================
lane 1                       172.32       1,580.04, 1,391.04                  west leg, at the top
lane 0                       172.32       1,013.04, 824.04                    west leg, below lane 1
lane 2                       1,077.12     540.54, 351.54                      below the notch
lane 3                       1,921.92     540.54, 351.54                      below the notch
===========================  ===========  ==================================  ===========================

The servo SRAM stands 40.8 um further east than its template SRAM, centred
under it.

Pins
----

The 231 signal pins lie on the same edges as the four-lane block's, in
places of the derivative's own. Each lane's ADC and DAC pins are on the
south edge, lane 0 furthest west, ``clk`` and ``rst_n`` at the elbow of the
south edge, the corrected samples, the command stream, ``link_clk``,
``link_rst_n`` and the scan ports on the west edge, and the stimulator's
pins on the notch's south and west edges at its inner corner. A pin is a
rectangle of 0.20 by 0.72 um on Metal2 on the south edges and of 0.72 by
0.20 um on Metal3 on the west edges, and every pin touches the outline. The
places come from the level's pin table
(``flow/levels/hermippe_1k_pins.txt``). ``make 1k-pin-table-check`` finds
all 231 in the floorplan where the table puts them (run r128), and
sign-off's frozen check holds them to the level's frame (run r132).

Views
-----

The derivative delivers the views of every other level, named after its
top and committed in ``views/hermippe_1k``:

===========================================  ==============================================
File                                         Content
===========================================  ==============================================
``hermippe_1k.lef``                          abstract with the outline, the pins, their
                                             antenna figures and the obstructions
``hermippe_1k.CORNER.lib``                   timing model at each corner at the kit's
                                             library revision 0.1.4
``hermippe_1k.MODE.CORNER.sdc``              integration constraints of each mode and
                                             corner at 0.1.4
``hermippe_1k.rev0_1_3.CORNER.lib``          timing model at each corner at the flow
                                             platform's revision 0.1.3, on the same wires
``hermippe_1k.rev0_1_3.MODE.CORNER.sdc``     integration constraints at 0.1.3
``layout.sha256``, ``timing.sha256``         checksums of the layout and timing views
===========================================  ==============================================

The Liberty libraries are named ``hermippe_1k_slow``, ``hermippe_1k_typ``
and ``hermippe_1k_fast``, and ``hermippe_1k_rev0_1_3_slow`` and so on in the
set at 0.1.3. The large views (``.gds``, ``.def``, ``.odb``, ``.v``,
``.pg.v`` and ``.CORNER.spef``) are kept as checksums. You build all of
them into ``build/views/hermippe_1k`` from the routed derivative with::

    make level-1k-route_eco level-1k-gds views-hermippe_1k

``make update-views-1k`` copies the committed timing views into
``views/hermippe_1k`` after a change of their basis, and sign-off compares
them with the ones just built, as for the other levels. Read each corner's
SDC with the model of the same corner. The integration SDC counts each
budget from the derivative's own clock arrival at a reference register, so
its input and output delays differ from the low-power level's.

Supplies
--------

The supply straps follow the four-lane block's rules over the derivative's
own outline. With the chip's TopMetal2 straps assumed as in Supplies, the
feed points are those that ``signoff/hermippe_1k.power.toml`` lists, written
by ``make 1k-power-sources`` from the derivative's own grid. If your grid
differs, the feed points must be written again for it. With these feed
points the static drop on the workload at the slow corner is
0.056% (run r132).

The wake step is a supply event that your grid must carry, as on the
low-power level (see Low-power level, Supplies), and no dynamic analysis of
it was run.

Known limitations
=================

* The parser can take a chance CRC match wherever the bytes it sees are not
  whole packets: after either reset, which can restart it in the middle of
  a packet, and after a packet received with a byte corrupted, lost or
  added. Such a match passes as a packet, which writes a value that was
  never sent when its destination byte is 0x3C, and the next packet is
  lost. No CRC-8 framing without codes reserved in the stream can avoid
  it. Send at least six bytes other than 0xA5 after either reset, before
  the first packet, as the Hermippe-ASE interface, section Packets, asks.
* Sign-off runs the kit's main DRC rules only (590 rules, 0 markers in
  runs r42 and r43), because it leaves the kit's extra rules out in a
  design of over 10,000 cells. ``make extra-drc`` runs the extra rules on
  each revision. They ran on each revision's GDS of release 1.1, together
  with the main rules (862 in all), in runs r44 (base) and r45 (ECO
  revision), and found no marker on either. They found none on the
  low-power level's GDS either (run r117, ``make extra-drc-lp``). No run
  checks inside the SRAM macros, which are the kit's own, and the kit's
  density rules were not run, because the block has no metal fill.
* The chip's TopMetal2 straps are assumed (see Supplies), because the chip's
  grid is not known yet. The feed points, the IR drop and the TopMetal2
  spacing to the block rest on that assumption. The drop was judged at the
  assumed 100 um pitch on both revisions and at 200 um on the base only
  (run r47). If your grid differs, the feed points must be written again
  for it and the drop judged again.
* The timing models give no credit for the clock path common to launch and
  capture, so their slacks read lower than sign-off's (see Integration
  constraints). Sign-off, not the models, is the reference for the block's
  own timing.
* The ECO bench cannot show every decision of the guard. At a step of 1 the
  template moves by one or two codes, which stays within one rounding step
  of the corrected sample, so the decisions for d = 2, 3, 4 and 7 at k = 1
  to 3, and some at k up to 5, leave no trace at the outputs. At a step of
  1 the update is also a no-op for d = 1 at k = 0 and 1 and for d = 0 at
  k = 0. The case generator lists each such probe by name and fails on any
  other decision that the outputs do not show (Hermippe-ASE design review,
  section Known limitations). The ECO's runs reach 99.70% of its lines and
  99.50% of its branches (run r43).
