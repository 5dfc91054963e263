.. ------------------------------------------------------------------
.. run5_paths.rst : worst setup and hold paths of run 5 by mode
.. ------------------------------------------------------------------

==========================
Run 5: worst paths by mode
==========================

The excerpts below are cut from the timing reports of the sign-off run of
run 5 (``signoff run signoff/cfr.toml``, extracted parasitics, propagated
clocks). Each shows the start and end points, the last lines of the data
path and the slack of the worst path of its mode and corner. Times are in
ns.



Mode func, SS, setup
--------------------

::

   Startpoint: u_branch1/u_histogram/last_bin[3]$_SDFFE_PP1P_
   Endpoint: u_branch1/u_histogram/take_bin[0]$_DFFE_PP_
        2    2.3079    0.0388    0.0570    1.0199 ^ u_branch1/u_histogram/_17861_/Y (AND5x1_ASAP7_75t_L)
        1    0.5875    0.0256    0.0126    1.0326 v u_branch1/u_histogram/_17877_/Y (AOI21x1_ASAP7_75t_L)
                       0.0256    0.0000    1.0326 v u_branch1/u_histogram/take_bin[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                           1.0326   data arrival time
                                           1.0136   data required time
                                          -0.0190   slack (VIOLATED)


Mode func, FF, hold
-------------------

::

   Startpoint: u_branch0/u_histogram/gen_group[3].group_low[71]$_SDFFE_PP0P_
   Endpoint: u_branch0/u_histogram/gen_group[0].group_low[23]$_SDFFE_PP0P_
                       0.0112    0.0015    0.1468 ^ u_branch0/u_histogram/gen_group[3].group_low[71]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        5    3.7314    0.0262    0.0361    0.1829 v u_branch0/u_histogram/gen_group[3].group_low[71]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0262    0.0002    0.1831 v u_branch0/u_histogram/gen_group[0].group_low[23]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.1831   data arrival time
                                           0.1844   data required time
                                          -0.0013   slack (VIOLATED)


Mode shift, SS, setup
---------------------

::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_branch1/u_delay_line/stage_data[1474]$_DFF_P_
       22   25.7133    0.1675    0.1047    5.9767 ^ fanout450/Y (BUFx2_ASAP7_75t_L)
       24   27.3454    0.1734    0.1138    6.0905 ^ fanout449/Y (BUFx2_ASAP7_75t_L)
                       0.1738    0.0051    6.0956 ^ u_branch1/u_delay_line/stage_data[1474]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                                           6.0956   data arrival time
                                          10.1419   data required time
                                           4.0463   slack (MET)


Mode shift, FF, hold
--------------------

::

   Startpoint: u_branch0/u_histogram/gen_group[3].group_low[71]$_SDFFE_PP0P_
   Endpoint: u_branch0/u_histogram/gen_group[0].group_low[23]$_SDFFE_PP0P_
                       0.0112    0.0015    0.1468 ^ u_branch0/u_histogram/gen_group[3].group_low[71]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        5    3.7314    0.0262    0.0361    0.1829 v u_branch0/u_histogram/gen_group[3].group_low[71]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0262    0.0002    0.1831 v u_branch0/u_histogram/gen_group[0].group_low[23]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.1831   data arrival time
                                           0.1844   data required time
                                          -0.0013   slack (VIOLATED)

