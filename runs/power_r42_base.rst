Base revision, release 1.1 (run r42)
====================================

The first table gives the power of each unit on the workload in mW, read from ``build/signoff/hermippe-base/power/instances.tsv`` for the layout ``build/base/hermippe.def``. A cell without a unit prefix is booked with the unit of its loads, or with a shared row when its loads lie in several units. This file is written by ``scripts/power_breakdown.py``.

==========================  ==========  ===========  ==========  =====  =====  =====
Unit                        Clock tree  Clock gates  Flip-flops  SRAMs  Logic  Total
==========================  ==========  ===========  ==========  =====  =====  =====
tracker                          0.049        0.007       0.176  0.000  0.001  0.234
lane 0 ingest                    0.037        0.001       0.206  0.000  0.008  0.252
lane 0 engine                    0.012        0.001       0.053  0.000  0.013  0.079
lane 0 store                     0.009        0.003       0.041  0.008  0.003  0.065
lane 0 servo                     0.022        0.003       0.081  0.011  0.022  0.139
lane 0 outputs                   0.003        0.001       0.029  0.000  0.002  0.035
lane 0 gates                     0.000        0.002       0.000  0.000  0.000  0.002
lane 1 ingest                    0.032        0.001       0.205  0.000  0.008  0.245
lane 1 engine                    0.013        0.001       0.053  0.000  0.011  0.078
lane 1 store                     0.011        0.003       0.041  0.008  0.003  0.066
lane 1 servo                     0.019        0.003       0.081  0.011  0.022  0.136
lane 1 outputs                   0.004        0.001       0.030  0.000  0.002  0.037
lane 1 gates                     0.000        0.002       0.000  0.000  0.000  0.002
lane 2 ingest                    0.042        0.001       0.203  0.000  0.008  0.253
lane 2 engine                    0.013        0.001       0.054  0.000  0.012  0.080
lane 2 store                     0.008        0.003       0.041  0.008  0.002  0.062
lane 2 servo                     0.025        0.003       0.078  0.011  0.032  0.149
lane 2 outputs                   0.005        0.001       0.031  0.000  0.002  0.039
lane 2 gates                     0.000        0.002       0.000  0.000  0.000  0.002
lane 3 ingest                    0.040        0.001       0.200  0.000  0.007  0.248
lane 3 engine                    0.016        0.001       0.055  0.000  0.013  0.084
lane 3 store                     0.022        0.003       0.041  0.007  0.003  0.076
lane 3 servo                     0.027        0.003       0.086  0.012  0.016  0.144
lane 3 outputs                   0.003        0.001       0.027  0.000  0.008  0.040
lane 3 gates                     0.000        0.002       0.000  0.000  0.000  0.002
register file                    0.002        0.002       0.007  0.000  0.000  0.010
bridge                           0.008        0.000       0.038  0.000  0.000  0.046
parser                           0.011        0.000       0.039  0.000  0.000  0.050
reset synchronizers              0.000        0.000       0.010  0.000  0.000  0.010
clock tree above the units       0.770        0.000       0.000  0.000  0.000  0.770
shared logic                     0.000        0.000       0.000  0.000  0.020  0.020
other                            0.000        0.000       0.000  0.000  0.000  0.000
total                            1.204        0.050       1.905  0.075  0.220  3.455
==========================  ==========  ===========  ==========  =====  =====  =====

The second table counts the flip-flops and clock gates of each unit, and the flip-flops whose clock passes through a clock gate.

===================  ==========  =============  ===========
Unit                 Flip-flops  Behind a gate  Clock gates
===================  ==========  =============  ===========
tracker                     524            515            5
lane 0 ingest               138             97            2
lane 0 engine               154            154            2
lane 0 store                193            188            4
lane 0 servo                138            137            5
lane 0 outputs               51             51            3
lane 0 gates                  0              0            2
lane 1 ingest               138             97            2
lane 1 engine               154            154            2
lane 1 store                193            188            4
lane 1 servo                138            137            5
lane 1 outputs               51             51            3
lane 1 gates                  0              0            2
lane 2 ingest               138             97            2
lane 2 engine               154            154            2
lane 2 store                193            188            4
lane 2 servo                138            137            5
lane 2 outputs               51             51            3
lane 2 gates                  0              0            2
lane 3 ingest               138             97            2
lane 3 engine               154            154            2
lane 3 store                193            188            4
lane 3 servo                138            137            5
lane 3 outputs               51             51            3
lane 3 gates                  0              0            2
register file               608            608           41
bridge                       30              0            0
parser                       61              0            0
reset synchronizers           4              0            0
total                      3923           3631          118
===================  ==========  =============  ===========

The third table splits the power of each kind into its components, in mW.

===========  ========  =========  =======  =====
Kind         Internal  Switching  Leakage  Total
===========  ========  =========  =======  =====
clock tree      0.394      0.809    0.002  1.204
clock gates     0.043      0.008    0.000  0.050
flip-flops      1.794      0.100    0.012  1.905
SRAMs           0.049      0.001    0.025  0.075
logic           0.071      0.140    0.008  0.220
total           2.350      1.058    0.047  3.455
===========  ========  =========  =======  =====
