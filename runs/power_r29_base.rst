Base revision, release 1.0.1 (run r29)
======================================

The first table gives the power of each unit on the workload in mW, read from ``build/signoff/r29_power_base/power/instances.tsv`` for the layout ``build/release_1_0_1/base.def``. A cell without a unit prefix is booked with the unit of its loads, or with a shared row when its loads lie in several units. This file is written by ``scripts/power_breakdown.py``.

==========================  ==========  ===========  ==========  =====  =====  ======
Unit                        Clock tree  Clock gates  Flip-flops  SRAMs  Logic   Total
==========================  ==========  ===========  ==========  =====  =====  ======
tracker                          0.457        0.000       2.041  0.000  0.001   2.499
lane 0 ingest                    0.039        0.003       0.234  0.000  0.008   0.283
lane 0 engine                    0.118        0.002       0.523  0.000  0.013   0.656
lane 0 store                     0.131        0.001       0.080  0.017  0.003   0.231
lane 0 servo                     0.062        0.006       0.090  0.048  0.023   0.230
lane 0 outputs                   0.003        0.005       0.046  0.000  0.002   0.056
lane 1 ingest                    0.030        0.003       0.233  0.000  0.007   0.273
lane 1 engine                    0.119        0.001       0.535  0.000  0.012   0.667
lane 1 store                     0.155        0.001       0.080  0.016  0.003   0.256
lane 1 servo                     0.063        0.006       0.091  0.046  0.019   0.225
lane 1 outputs                   0.003        0.005       0.046  0.000  0.002   0.056
lane 2 ingest                    0.030        0.003       0.231  0.000  0.007   0.272
lane 2 engine                    0.110        0.002       0.533  0.000  0.012   0.657
lane 2 store                     0.109        0.001       0.080  0.016  0.002   0.208
lane 2 servo                     0.077        0.006       0.088  0.046  0.033   0.250
lane 2 outputs                   0.007        0.005       0.046  0.000  0.003   0.060
lane 3 ingest                    0.040        0.003       0.228  0.000  0.007   0.278
lane 3 engine                    0.134        0.001       0.535  0.000  0.012   0.683
lane 3 store                     0.127        0.001       0.080  0.015  0.003   0.227
lane 3 servo                     0.079        0.006       0.094  0.047  0.017   0.243
lane 3 outputs                   0.005        0.005       0.046  0.000  0.007   0.063
register file                    0.029        0.052       0.006  0.000  0.000   0.087
bridge                           0.008        0.000       0.038  0.000  0.000   0.047
parser                           0.019        0.000       0.039  0.000  0.000   0.059
reset synchronizers              0.000        0.000       0.009  0.000  0.000   0.009
clock tree above the units       1.653        0.000       0.000  0.000  0.000   1.653
shared logic                     0.000        0.000       0.000  0.000  0.003   0.003
other                            0.000        0.000       0.000  0.000  0.000   0.000
total                            3.607        0.118       6.053  0.251  0.201  10.230
==========================  ==========  ===========  ==========  =====  =====  ======

The second table counts the flip-flops and clock gates of each unit, and the flip-flops whose clock passes through a clock gate.

===================  ==========  =============  ===========
Unit                 Flip-flops  Behind a gate  Clock gates
===================  ==========  =============  ===========
tracker                     524              0            0
lane 0 ingest               138             89            2
lane 0 engine               154             23            1
lane 0 store                193            178            1
lane 0 servo                138            134            4
lane 0 outputs               51             46            3
lane 1 ingest               138             89            2
lane 1 engine               154             23            1
lane 1 store                193            178            1
lane 1 servo                138            134            4
lane 1 outputs               51             46            3
lane 2 ingest               138             89            2
lane 2 engine               154             23            1
lane 2 store                193            178            1
lane 2 servo                138            134            4
lane 2 outputs               51             46            3
lane 3 ingest               138             89            2
lane 3 engine               154             23            1
lane 3 store                193            178            1
lane 3 servo                138            134            4
lane 3 outputs               51             46            3
register file               608            608           40
bridge                       30              0            0
parser                       61              0            0
reset synchronizers           4              0            0
total                      3923           2488           84
===================  ==========  =============  ===========

The third table splits the power of each kind into its components, in mW.

===========  ========  =========  =======  ======
Kind         Internal  Switching  Leakage   Total
===========  ========  =========  =======  ======
clock tree      1.463      2.143    0.002   3.607
clock gates     0.114      0.004    0.000   0.118
flip-flops      5.945      0.096    0.012   6.053
SRAMs           0.225      0.001    0.025   0.251
logic           0.057      0.136    0.008   0.201
total           7.802      2.381    0.047  10.230
===========  ========  =========  =======  ======
