Low-power level, first routed attempt (run r115)
================================================

The first table gives the power of each unit on the workload in mW, read from ``build/signoff/hermippe-lp/power/instances.tsv`` for the layout ``build/hermippe_lp/base/hermippe.def``. A cell without a unit prefix is booked with the unit of its loads, or with a shared row when its loads lie in several units. A clock tree cell whose clock does not pass through the sleep gate ``u_sleep_gate`` is booked with the always-on clock tree, and the tree above the units lies below that gate. This file is written by ``scripts/power_breakdown.py`` (``make lp-power-table``). The power checks of runs r115 and r118, on the same layout, give the same table.

=============================  ==========  ===========  ==========  =====  =====  =====
Unit                           Clock tree  Clock gates  Flip-flops  SRAMs  Logic  Total
=============================  ==========  ===========  ==========  =====  =====  =====
tracker                             0.047        0.003       0.143  0.000  0.001  0.195
lane 0 ingest                       0.012        0.002       0.075  0.000  0.010  0.098
lane 0 engine                       0.015        0.001       0.053  0.000  0.014  0.083
lane 0 store                        0.011        0.001       0.024  0.008  0.003  0.047
lane 0 servo                        0.017        0.002       0.077  0.011  0.024  0.131
lane 0 outputs                      0.003        0.001       0.029  0.000  0.002  0.035
lane 0 gates                        0.000        0.001       0.000  0.000  0.000  0.001
lane 1 ingest                       0.013        0.002       0.074  0.000  0.009  0.098
lane 1 engine                       0.016        0.001       0.054  0.000  0.013  0.083
lane 1 store                        0.015        0.001       0.023  0.008  0.003  0.049
lane 1 servo                        0.019        0.002       0.078  0.011  0.021  0.130
lane 1 outputs                      0.005        0.001       0.029  0.000  0.002  0.036
lane 1 gates                        0.000        0.001       0.000  0.000  0.000  0.001
lane 2 ingest                       0.014        0.002       0.075  0.000  0.009  0.100
lane 2 engine                       0.016        0.001       0.052  0.000  0.013  0.081
lane 2 store                        0.008        0.001       0.024  0.008  0.002  0.043
lane 2 servo                        0.033        0.002       0.073  0.011  0.034  0.153
lane 2 outputs                      0.005        0.001       0.030  0.000  0.002  0.038
lane 2 gates                        0.000        0.001       0.000  0.000  0.000  0.001
lane 3 ingest                       0.010        0.002       0.071  0.000  0.009  0.092
lane 3 engine                       0.016        0.001       0.055  0.000  0.014  0.086
lane 3 store                        0.011        0.001       0.024  0.007  0.003  0.045
lane 3 servo                        0.025        0.002       0.080  0.012  0.019  0.137
lane 3 outputs                      0.005        0.001       0.028  0.000  0.008  0.042
lane 3 gates                        0.000        0.001       0.000  0.000  0.000  0.001
register file                       0.002        0.000       0.008  0.000  0.000  0.011
bridge                              0.000        0.000       0.038  0.000  0.000  0.038
parser                              0.000        0.000       0.039  0.000  0.000  0.039
reset synchronizers                 0.000        0.000       0.009  0.000  0.000  0.009
sleep control                       0.000        0.002       0.022  0.000  0.000  0.024
threshold mask, lanes 0 and 1       0.000        0.000       0.000  0.000  0.000  0.000
threshold mask, lanes 2 and 3       0.000        0.000       0.000  0.000  0.000  0.000
always-on clock tree                0.313        0.000       0.000  0.000  0.000  0.313
clock tree above the units          0.098        0.000       0.000  0.000  0.000  0.098
shared logic                        0.000        0.000       0.000  0.000  0.004  0.004
other                               0.000        0.000       0.000  0.000  0.000  0.000
total                               0.727        0.033       1.287  0.075  0.220  2.343
=============================  ==========  ===========  ==========  =====  =====  =====

The second table counts the flip-flops and clock gates of each unit, and the flip-flops whose clock passes through a clock gate, the sleep gate included. The others run on the free clock.

===================  ==========  =============  ===========
Unit                 Flip-flops  Behind a gate  Clock gates
===================  ==========  =============  ===========
tracker                     524            523            6
lane 0 ingest               138            136            3
lane 0 engine               154            154            2
lane 0 store                193            193            4
lane 0 servo                138            138            5
lane 0 outputs               51             51            3
lane 0 gates                  0              0            2
lane 1 ingest               138            136            3
lane 1 engine               154            154            2
lane 1 store                193            193            4
lane 1 servo                138            138            5
lane 1 outputs               51             51            3
lane 1 gates                  0              0            2
lane 2 ingest               138            136            3
lane 2 engine               154            154            2
lane 2 store                193            193            4
lane 2 servo                138            138            5
lane 2 outputs               51             51            3
lane 2 gates                  0              0            2
lane 3 ingest               138            136            3
lane 3 engine               154            154            2
lane 3 store                193            193            4
lane 3 servo                138            138            5
lane 3 outputs               51             51            3
lane 3 gates                  0              0            2
register file               612            612           41
bridge                       30              0            0
parser                       61              0            0
reset synchronizers           4              0            0
sleep control                 6              0            1
total                      3933           3823          124
===================  ==========  =============  ===========

The third table splits the power of each kind into its components, in mW.

===========  ========  =========  =======  =====
Kind         Internal  Switching  Leakage  Total
===========  ========  =========  =======  =====
clock tree      0.268      0.457    0.002  0.727
clock gates     0.026      0.007    0.000  0.033
flip-flops      1.177      0.098    0.012  1.287
SRAMs           0.049      0.001    0.025  0.075
logic           0.062      0.149    0.009  0.220
total           1.581      0.713    0.048  2.343
===========  ========  =========  =======  =====
