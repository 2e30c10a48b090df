Trial after the clock tree, release 1.1 (run r35)
=================================================

The first table gives the power of each unit on the workload in mW, read from ``build/trial/instances.tsv`` for the layout ``build/cts/hermippe.def``. A cell without a unit prefix is booked with the unit of its loads, or with a shared row when its loads lie in several units. This file is written by ``scripts/power_breakdown.py``.

==========================  ==========  ===========  ==========  =====  =====  =====
Unit                        Clock tree  Clock gates  Flip-flops  SRAMs  Logic  Total
==========================  ==========  ===========  ==========  =====  =====  =====
tracker                          0.099        0.007       0.175  0.000  0.001  0.283
lane 0 ingest                    0.057        0.001       0.207  0.000  0.009  0.273
lane 0 engine                    0.016        0.001       0.054  0.000  0.014  0.085
lane 0 store                     0.011        0.003       0.041  0.008  0.003  0.066
lane 0 servo                     0.023        0.003       0.075  0.011  0.017  0.129
lane 0 outputs                   0.003        0.001       0.030  0.000  0.002  0.037
lane 0 gates                     0.000        0.002       0.000  0.000  0.000  0.002
lane 1 ingest                    0.040        0.001       0.206  0.000  0.009  0.256
lane 1 engine                    0.017        0.001       0.054  0.000  0.012  0.084
lane 1 store                     0.015        0.003       0.041  0.008  0.003  0.071
lane 1 servo                     0.021        0.003       0.075  0.011  0.018  0.127
lane 1 outputs                   0.005        0.001       0.032  0.000  0.002  0.040
lane 1 gates                     0.000        0.002       0.000  0.000  0.000  0.002
lane 2 ingest                    0.044        0.001       0.204  0.000  0.007  0.256
lane 2 engine                    0.019        0.001       0.053  0.000  0.013  0.085
lane 2 store                     0.009        0.003       0.041  0.008  0.002  0.063
lane 2 servo                     0.032        0.003       0.073  0.011  0.022  0.141
lane 2 outputs                   0.004        0.001       0.031  0.000  0.002  0.039
lane 2 gates                     0.000        0.002       0.000  0.000  0.000  0.002
lane 3 ingest                    0.037        0.001       0.201  0.000  0.007  0.247
lane 3 engine                    0.019        0.001       0.056  0.000  0.016  0.091
lane 3 store                     0.016        0.003       0.041  0.007  0.003  0.070
lane 3 servo                     0.021        0.003       0.074  0.011  0.015  0.125
lane 3 outputs                   0.004        0.001       0.029  0.000  0.007  0.042
lane 3 gates                     0.000        0.002       0.000  0.000  0.000  0.002
register file                    0.002        0.002       0.006  0.000  0.000  0.010
bridge                           0.009        0.000       0.038  0.000  0.000  0.047
parser                           0.012        0.000       0.039  0.000  0.000  0.051
reset synchronizers              0.000        0.000       0.010  0.000  0.000  0.010
clock tree above the units       0.810        0.000       0.000  0.000  0.000  0.810
shared logic                     0.000        0.000       0.000  0.000  0.026  0.026
other                            0.000        0.000       0.000  0.000  0.000  0.000
total                            1.347        0.051       1.885  0.074  0.212  3.570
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
clock tree      0.485      0.860    0.002  1.347
clock gates     0.043      0.008    0.000  0.051
flip-flops      1.776      0.097    0.012  1.885
SRAMs           0.050      0.000    0.025  0.074
logic           0.067      0.137    0.009  0.212
total           2.421      1.101    0.047  3.570
===========  ========  =========  =======  =====
