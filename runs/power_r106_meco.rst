Metal-only level at the kit's library revision 0.1.4 (run r106)
===============================================================

The first table gives the power of each unit on the workload in mW, read from ``build/signoff/hermippe-meco/power/instances.tsv`` for the layout ``build/meco/hermippe.def``. A cell without a unit prefix is booked with the unit of its loads, or with a shared row when its loads lie in several units. The layout has no sleep gate ``u_sleep_gate``, so the whole clock tree runs free. This file is written by ``scripts/power_breakdown.py`` (``make power-table``).

=============================  ==========  ===========  ==========  =====  =====  =====
Unit                           Clock tree  Clock gates  Flip-flops  SRAMs  Logic  Total
=============================  ==========  ===========  ==========  =====  =====  =====
tracker                             0.051        0.007       0.175  0.000  0.002  0.235
lane 0 ingest                       0.039        0.001       0.207  0.000  0.008  0.254
lane 0 engine                       0.013        0.001       0.053  0.000  0.015  0.081
lane 0 store                        0.010        0.003       0.041  0.008  0.003  0.065
lane 0 servo                        0.023        0.003       0.081  0.011  0.023  0.142
lane 0 outputs                      0.004        0.001       0.029  0.000  0.002  0.035
lane 0 gates                        0.000        0.002       0.000  0.000  0.000  0.002
lane 1 ingest                       0.032        0.001       0.206  0.000  0.009  0.247
lane 1 engine                       0.013        0.001       0.053  0.000  0.013  0.080
lane 1 store                        0.011        0.003       0.041  0.008  0.003  0.066
lane 1 servo                        0.020        0.003       0.082  0.011  0.023  0.138
lane 1 outputs                      0.004        0.001       0.030  0.000  0.002  0.037
lane 1 gates                        0.000        0.002       0.000  0.000  0.000  0.002
lane 2 ingest                       0.038        0.001       0.203  0.000  0.008  0.249
lane 2 engine                       0.014        0.001       0.054  0.000  0.014  0.082
lane 2 store                        0.009        0.003       0.041  0.008  0.002  0.063
lane 2 servo                        0.026        0.003       0.078  0.011  0.033  0.151
lane 2 outputs                      0.005        0.001       0.031  0.000  0.002  0.039
lane 2 gates                        0.000        0.002       0.000  0.000  0.000  0.002
lane 3 ingest                       0.041        0.001       0.201  0.000  0.008  0.250
lane 3 engine                       0.017        0.001       0.055  0.000  0.014  0.086
lane 3 store                        0.023        0.003       0.041  0.007  0.003  0.076
lane 3 servo                        0.028        0.003       0.086  0.012  0.016  0.145
lane 3 outputs                      0.004        0.001       0.027  0.000  0.008  0.040
lane 3 gates                        0.000        0.002       0.000  0.000  0.000  0.002
register file                       0.002        0.002       0.022  0.000  0.000  0.025
bridge                              0.008        0.000       0.038  0.000  0.000  0.047
parser                              0.011        0.000       0.039  0.000  0.000  0.051
reset synchronizers                 0.000        0.000       0.010  0.000  0.000  0.010
threshold mask, lanes 0 and 1       0.000        0.000       0.000  0.000  0.000  0.000
threshold mask, lanes 2 and 3       0.000        0.000       0.000  0.000  0.000  0.000
clock tree above the units          0.815        0.000       0.000  0.000  0.000  0.815
shared logic                        0.000        0.000       0.000  0.000  0.003  0.003
other                               0.000        0.000       0.000  0.000  0.000  0.000
total                               1.259        0.051       1.923  0.075  0.214  3.522
=============================  ==========  ===========  ==========  =====  =====  =====

The second table counts the flip-flops and clock gates of each unit, and the flip-flops whose clock passes through a clock gate. The others run on the free clock.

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
register file               612            608           41
bridge                       30              0            0
parser                       61              0            0
reset synchronizers           4              0            0
total                      3927           3631          118
===================  ==========  =============  ===========

The third table splits the power of each kind into its components, in mW.

===========  ========  =========  =======  =====
Kind         Internal  Switching  Leakage  Total
===========  ========  =========  =======  =====
clock tree      0.407      0.850    0.002  1.259
clock gates     0.043      0.008    0.000  0.051
flip-flops      1.806      0.105    0.012  1.923
SRAMs           0.049      0.001    0.025  0.075
logic           0.058      0.146    0.009  0.214
total           2.363      1.111    0.047  3.522
===========  ========  =========  =======  =====
