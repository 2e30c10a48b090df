Trial after the clock tree, release 1.1 (run r41)
=================================================

The first table gives the power of each unit on the workload in mW, read from ``build/trial/instances.tsv`` for the layout ``build/cts/hermippe.def``. A cell without a unit prefix is booked with the unit of its loads, or with a shared row when its loads lie in several units. This file is written by ``scripts/power_breakdown.py``.

==========================  ==========  ===========  ==========  =====  =====  =====
Unit                        Clock tree  Clock gates  Flip-flops  SRAMs  Logic  Total
==========================  ==========  ===========  ==========  =====  =====  =====
tracker                          0.054        0.007       0.175  0.000  0.001  0.237
lane 0 ingest                    0.043        0.001       0.206  0.000  0.009  0.258
lane 0 engine                    0.013        0.001       0.054  0.000  0.014  0.082
lane 0 store                     0.010        0.003       0.041  0.008  0.002  0.064
lane 0 servo                     0.023        0.003       0.077  0.011  0.016  0.130
lane 0 outputs                   0.004        0.001       0.030  0.000  0.002  0.037
lane 0 gates                     0.000        0.002       0.000  0.000  0.000  0.002
lane 1 ingest                    0.035        0.001       0.205  0.000  0.009  0.250
lane 1 engine                    0.014        0.001       0.053  0.000  0.012  0.080
lane 1 store                     0.011        0.003       0.041  0.008  0.003  0.065
lane 1 servo                     0.019        0.003       0.076  0.011  0.017  0.126
lane 1 outputs                   0.004        0.001       0.032  0.000  0.002  0.039
lane 1 gates                     0.000        0.002       0.000  0.000  0.000  0.002
lane 2 ingest                    0.045        0.001       0.203  0.000  0.008  0.256
lane 2 engine                    0.014        0.001       0.054  0.000  0.012  0.082
lane 2 store                     0.009        0.003       0.041  0.008  0.002  0.063
lane 2 servo                     0.028        0.003       0.072  0.011  0.023  0.136
lane 2 outputs                   0.005        0.001       0.032  0.000  0.002  0.041
lane 2 gates                     0.000        0.002       0.000  0.000  0.000  0.002
lane 3 ingest                    0.044        0.001       0.200  0.000  0.007  0.251
lane 3 engine                    0.017        0.001       0.056  0.000  0.013  0.085
lane 3 store                     0.023        0.003       0.041  0.007  0.003  0.077
lane 3 servo                     0.027        0.003       0.074  0.011  0.014  0.130
lane 3 outputs                   0.004        0.001       0.028  0.000  0.010  0.043
lane 3 gates                     0.000        0.002       0.000  0.000  0.000  0.002
register file                    0.002        0.002       0.007  0.000  0.000  0.010
bridge                           0.008        0.000       0.038  0.000  0.000  0.047
parser                           0.012        0.000       0.039  0.000  0.000  0.051
reset synchronizers              0.000        0.000       0.009  0.000  0.000  0.009
clock tree above the units       0.824        0.000       0.000  0.000  0.000  0.824
shared logic                     0.000        0.000       0.000  0.000  0.021  0.021
other                            0.000        0.000       0.000  0.000  0.000  0.000
total                            1.292        0.051       1.885  0.074  0.203  3.505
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
clock tree      0.396      0.895    0.002  1.292
clock gates     0.043      0.008    0.000  0.051
flip-flops      1.772      0.101    0.012  1.885
SRAMs           0.050      0.000    0.025  0.074
logic           0.067      0.129    0.008  0.203
total           2.326      1.132    0.047  3.505
===========  ========  =========  =======  =====
