==========================================
Hand-off Views and the Block Timing Model
==========================================

1. Result
=========

The hand-off views are built from the r06 layout by ``make views``, and the
slow timing model agrees with flat timing of the routed block at SS for
every sampled port (``make views-compare``). The model is read at the
sampled ports with ideal clock and data edges and the 4 fF output load of
the functional constraints. Both sides use those constraints without
driving cells and the block's own extracted parasitics. Setup and hold are
counted from the clock edge at the block's clock port, and clock-to-output
gives the late and early arrival at the output.

The comparison was repeated on the release layout in run r14, from a clean
checkout with the views of that run:

.. code-block:: text

   PASS views_liberty: 144 figures of 72 ports, 0 over the tolerance, largest difference 1.05 ps

The figures below are those of the first comparison, on the r06 layout.

.. code-block:: text

   derate_liberty: 719 late arcs by 1.05, 719 early arcs by 0.95
   144 figures of 72 ports, 0 over the tolerance, largest difference 0.79 ps
   PASS views_liberty: 144 figures of 72 ports, 0 over the tolerance, largest difference 0.79 ps

2. Cause and Fix
================

The first comparison failed on every output. Setup and hold matched to
0.01 ps, but the late clock-to-output of the model was 32 to 45 ps short and
the early one 17 to 33 ps long. Both differences were 5% of the figure.
The router's model writer takes the 5% OCV derates of the constraints into
its check arcs and leaves them out of its delay arcs, so a top would have
read every output of the block 5% optimistic on both sides. The delay arcs
are now scaled by the constraints' own late and early derates after the
model is written. No port path passes a macro, so the design-wide derates
are the only ones that apply.

The following table gives the worst output figures of the first comparison
and of the fixed model.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (ps)
     - After (ps)
   * - Late clock-to-output, model less flat
     - -45.4 (``ot_alarm``)
     - within 0.8
   * - Early clock-to-output, model less flat
     - +33.4 (``s_axil_rdata[7]``)
     - within 0.8
   * - Setup and hold, model less flat
     - within 0.01
     - within 0.01

An output's tables are indexed by the net's whole capacitance, which
includes the wire inside the block that the pin's ``capacitance`` gives
(up to 10 fF on the long ``m_axi_wstrb`` wires). The comparison adds it to
the 4 fF load. Read at 4 fF alone, nine outputs were up to 33 ps short.

The same pass mended the rest of the views. The mode constraints no longer
source the sign-off port-budget script, each port delay is written as a number against
its clock, and the shift mode has its own file. The abstract now gives the
supply pins on M8 and M9, blocks only M1 to M7, and draws the sensor with
its 4 um keep-out on each of them. The folder's ``README.txt`` lists the
seven macro cells left empty in the GDS.

3. Sampled Ports
================

Twelve inputs and twelve outputs were taken at even spacing along each of
the north, south and west edges. The following table gives both figures of
each port at SS in ps. For an input, late is setup and early is hold. For
an output, they are the late and early clock-to-output.

====== ================= ======= ========== ========== ========== ===========
Edge   Port              Clock   Late flat  Late model Early flat Early model
====== ================= ======= ========== ========== ========== ===========
north  m_axi_awready     clk         212.76     212.76     309.30      309.30
north  m_axi_wready      clk         200.12     200.12     329.37      329.37
north  m_axi_bid[0]      clk        -225.63    -225.63     335.25      335.25
north  m_axi_bid[1]      clk        -237.76    -237.76     347.33      347.33
north  m_axi_bid[2]      clk        -232.28    -232.28     339.38      339.38
north  m_axi_bid[3]      clk        -237.01    -237.01     343.39      343.39
north  m_axi_bid[5]      clk        -246.21    -246.21     354.36      354.36
north  m_axi_bid[6]      clk        -240.86    -240.86     345.99      345.99
north  m_axi_bid[7]      clk        -220.72    -220.72     337.33      337.33
north  m_axi_bid[8]      clk        -238.75    -238.75     341.51      341.51
north  m_axi_bresp[0]    clk        -222.86    -222.86     348.80      348.80
north  m_axi_bresp[1]    clk        -219.85    -219.85     347.05      347.05
north  m_axi_awaddr[0]   clk         584.47     584.92     508.49      508.28
north  m_axi_awid[5]     clk         586.30     586.72     509.42      509.23
north  m_axi_wdata[40]   clk         644.42     644.97     562.74      562.55
north  m_axi_wdata[94]   clk         753.14     753.49     646.92      646.43
north  m_axi_wdata[148]  clk         610.41     611.03     530.82      530.79
north  m_axi_wdata[202]  clk         588.21     588.67     512.30      512.08
north  m_axi_wdata[256]  clk         610.16     610.74     533.83      533.67
north  m_axi_wdata[309]  clk         644.45     644.73     564.86      564.40
north  m_axi_wdata[363]  clk         611.07     611.58     533.60      533.42
north  m_axi_wdata[417]  clk         609.74     610.01     530.02      529.66
north  m_axi_wdata[471]  clk         630.52     631.15     550.51      550.04
north  m_axi_wstrb[12]   clk         868.18     868.12     761.26      760.55
south  pay_data[0]       clk        -151.41    -151.41     292.44      292.44
south  pay_data[97]      clk        -137.14    -137.14     288.22      288.22
south  pay_data[194]     clk        -156.86    -156.86     297.29      297.29
south  pay_data[292]     clk        -138.67    -138.67     285.38      285.38
south  pay_data[389]     clk        -148.87    -148.87     269.59      269.59
south  pay_data[486]     clk        -179.01    -179.01     308.39      308.39
south  pay_addr[8]       clk        -207.47    -207.47     330.55      330.55
south  cpl_entry[25]     clk        -232.99    -232.99     327.98      327.98
south  cpl_entry[122]    clk        -226.62    -226.62     323.00      323.00
south  cpl_entry[220]    clk        -207.67    -207.67     309.59      309.59
south  cpl_entry[317]    clk        -205.69    -205.69     303.92      303.92
south  cpl_entry[414]    clk        -219.18    -219.18     318.54      318.54
south  pay_ready         clk         773.43     773.84     543.92      543.63
south  cpl_ready         clk         772.60     772.94     563.58      563.12
south  crd_valid         clk         774.82     775.08     546.65      546.21
south  crd_slot[0]       clk         702.09     702.31     606.17      605.88
south  crd_slot[1]       clk         666.27     666.78     572.92      572.70
south  crd_slot[2]       clk         683.36     683.60     584.75      584.51
south  crd_slot[3]       clk         686.55     686.93     592.85      592.68
south  crd_slot[4]       clk         660.50     661.12     576.68      576.61
south  crd_slot[5]       clk         669.07     669.32     571.89      571.79
south  crd_slot[6]       clk         705.97     706.22     607.11      606.99
south  crd_slot[7]       clk         641.66     641.97     550.72      550.56
south  crd_slot[8]       clk         680.25     680.49     582.04      581.91
west   s_axil_rready     ctl_clk    -273.68    -273.68     373.06      373.06
west   s_axil_araddr[8]  ctl_clk    -257.65    -257.65     365.30      365.30
west   s_axil_araddr[3]  ctl_clk    -256.30    -256.30     364.09      364.09
west   s_axil_wstrb[3]   ctl_clk    -268.02    -268.02     365.05      365.05
west   s_axil_wdata[30]  ctl_clk    -286.37    -286.37     380.01      380.01
west   s_axil_wdata[24]  ctl_clk    -313.92    -313.92     404.68      404.68
west   s_axil_wdata[19]  ctl_clk    -313.83    -313.83     404.51      404.51
west   s_axil_wdata[14]  ctl_clk    -298.93    -298.93     390.91      390.91
west   s_axil_wdata[8]   ctl_clk    -276.25    -276.25     371.54      371.54
west   s_axil_wdata[3]   ctl_clk    -323.41    -323.41     413.17      413.17
west   s_axil_awaddr[10] ctl_clk    -254.89    -254.89     361.65      361.65
west   s_axil_awaddr[5]  ctl_clk    -255.08    -255.08     361.84      361.84
west   ot_alarm          ctl_clk     726.51     727.10     625.87      625.41
west   s_axil_rresp[0]   ctl_clk     674.50     675.11     592.68      592.42
west   s_axil_rdata[28]  ctl_clk     691.89     692.49     603.36      603.09
west   s_axil_rdata[25]  ctl_clk     716.57     717.16     624.10      623.87
west   s_axil_rdata[21]  ctl_clk     700.78     701.37     610.57      610.49
west   s_axil_rdata[18]  ctl_clk     686.17     686.72     602.43      602.10
west   s_axil_rdata[14]  ctl_clk     710.98     711.56     617.69      617.24
west   s_axil_rdata[11]  ctl_clk     661.03     661.82     578.23      577.95
west   s_axil_rdata[7]   ctl_clk     785.85     786.44     679.16      679.00
west   s_axil_rdata[4]   ctl_clk     659.62     660.39     577.25      576.96
west   s_axil_rdata[0]   ctl_clk     715.49     716.09     618.21      618.05
west   s_axil_bresp[1]   ctl_clk     756.42     756.97     653.55      653.42
====== ================= ======= ========== ========== ========== ===========

4. Not Checked
==============

Only the slow model was compared. The typical and fast models come from the
same steps, each in a session of its own corner. The kit has one
extraction model, so the three SPEF files are the same. Whether a top's
timer counts an output pin's own capacitance into its load, as the tables
assume, was not tried at a top. The LEF and GDS were not read back by a
router or by sign-off.
