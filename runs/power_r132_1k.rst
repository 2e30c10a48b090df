One-macro derivative, sign-off run r132
=======================================

The first table gives the power of each unit on the workload in mW, read from ``build/signoff/hermippe-1k/power/instances.tsv`` for the layout ``build/hermippe_1k/base/hermippe_1k.def``. A cell without a unit prefix is booked with the unit of its loads, or with a shared row when its loads lie in several units. A clock tree cell whose clock does not pass through the sleep gate ``u_sleep_gate`` is booked with the always-on clock tree, and the tree above the units lies below that gate. This file is written by ``scripts/power_breakdown.py``.

=============================  ==========  ===========  ==========  =====  =====  =====
Unit                           Clock tree  Clock gates  Flip-flops  SRAMs  Logic  Total
=============================  ==========  ===========  ==========  =====  =====  =====
tracker                             0.048        0.003       0.141  0.000  0.001  0.193
lane 0 ingest                       0.010        0.002       0.075  0.000  0.008  0.094
lane 0 engine                       0.014        0.001       0.051  0.000  0.014  0.081
lane 0 store                        0.007        0.001       0.013  0.008  0.002  0.031
lane 0 servo                        0.022        0.002       0.074  0.011  0.027  0.135
lane 0 outputs                      0.003        0.001       0.028  0.000  0.002  0.034
lane 0 gates                        0.000        0.001       0.000  0.000  0.000  0.001
lane 1 ingest                       0.011        0.002       0.073  0.000  0.010  0.096
lane 1 engine                       0.015        0.001       0.054  0.000  0.014  0.083
lane 1 store                        0.010        0.002       0.014  0.007  0.002  0.034
lane 1 servo                        0.030        0.002       0.078  0.011  0.023  0.143
lane 1 outputs                      0.006        0.001       0.028  0.000  0.002  0.038
lane 1 gates                        0.000        0.001       0.000  0.000  0.000  0.001
lane 2 ingest                       0.012        0.002       0.072  0.000  0.007  0.094
lane 2 engine                       0.016        0.001       0.052  0.000  0.012  0.080
lane 2 store                        0.005        0.001       0.014  0.008  0.002  0.030
lane 2 servo                        0.020        0.002       0.070  0.011  0.023  0.126
lane 2 outputs                      0.004        0.001       0.029  0.000  0.002  0.036
lane 2 gates                        0.000        0.001       0.000  0.000  0.000  0.001
lane 3 ingest                       0.012        0.002       0.071  0.000  0.008  0.093
lane 3 engine                       0.014        0.001       0.053  0.000  0.011  0.079
lane 3 store                        0.007        0.001       0.013  0.007  0.002  0.030
lane 3 servo                        0.020        0.002       0.072  0.011  0.025  0.130
lane 3 outputs                      0.005        0.001       0.029  0.000  0.007  0.042
lane 3 gates                        0.000        0.001       0.000  0.000  0.000  0.001
register file                       0.002        0.000       0.008  0.000  0.000  0.011
bridge                              0.000        0.000       0.038  0.000  0.000  0.038
parser                              0.000        0.000       0.039  0.000  0.000  0.039
reset synchronizers                 0.000        0.000       0.009  0.000  0.000  0.009
sleep control                       0.000        0.002       0.022  0.000  0.000  0.024
threshold mask, lanes 0 and 1       0.000        0.000       0.000  0.000  0.000  0.000
threshold mask, lanes 2 and 3       0.000        0.000       0.000  0.000  0.000  0.000
always-on clock tree                0.228        0.000       0.000  0.000  0.000  0.228
clock tree above the units          0.108        0.000       0.000  0.000  0.000  0.108
shared logic                        0.000        0.000       0.000  0.000  0.002  0.002
other                               0.000        0.000       0.000  0.000  0.000  0.000
total                               0.629        0.037       1.222  0.073  0.207  2.168
=============================  ==========  ===========  ==========  =====  =====  =====

The second table counts the flip-flops and clock gates of each unit, and the flip-flops whose clock passes through a clock gate, the sleep gate included. The others run on the free clock.

===================  ==========  =============  ===========
Unit                 Flip-flops  Behind a gate  Clock gates
===================  ==========  =============  ===========
tracker                     524            523            6
lane 0 ingest               138            136            3
lane 0 engine               154            154            2
lane 0 store                252            252            7
lane 0 servo                138            138            5
lane 0 outputs               51             51            3
lane 0 gates                  0              0            2
lane 1 ingest               138            136            3
lane 1 engine               154            154            2
lane 1 store                252            252            7
lane 1 servo                138            138            5
lane 1 outputs               51             51            3
lane 1 gates                  0              0            2
lane 2 ingest               138            136            3
lane 2 engine               154            154            2
lane 2 store                252            252            7
lane 2 servo                138            138            5
lane 2 outputs               51             51            3
lane 2 gates                  0              0            2
lane 3 ingest               138            136            3
lane 3 engine               154            154            2
lane 3 store                252            252            7
lane 3 servo                138            138            5
lane 3 outputs               51             51            3
lane 3 gates                  0              0            2
register file               612            612           41
bridge                       30              0            0
parser                       61              0            0
reset synchronizers           4              0            0
sleep control                 6              0            1
total                      4169           4059          136
===================  ==========  =============  ===========

The third table splits the power of each kind into its components, in mW.

===========  ========  =========  =======  =====
Kind         Internal  Switching  Leakage  Total
===========  ========  =========  =======  =====
clock tree      0.211      0.416    0.002  0.629
clock gates     0.029      0.008    0.000  0.037
flip-flops      1.122      0.087    0.013  1.222
SRAMs           0.047      0.001    0.025  0.073
logic           0.062      0.137    0.008  0.207
total           1.471      0.650    0.047  2.168
===========  ========  =========  =======  =====
