=====================================
Hand-off parasitics, 2026-12-25
=====================================

Release 1.3's views gave rev B's overflow flag path (``u_east_tx.lane[0]`` to
``u_east_tx.overflow``) -0.082 ns of setup slack at ss, against +0.139 ns at
sign-off, and took the kit's nominal cut resistances at every corner. This
record finds the cause, moves the views' extraction to sign-off's extractor
with each corner's own cut resistances, adds the views' timing check, and
states why no metal change (rev B1, rev A2) was built. *Loksa-BF
specification*, section Hand-off parasitics, holds the result.

Runs
====

- Sign-off's own extraction: ``signoff run CONFIG --only parasitics`` of
  rev A, rev A1, rev B and Loksa-BF-100 (signoff 1.6d) at commit 6832f5b on
  the layouts of release 1.3, which that commit leaves unchanged. Its
  parasitics scripts read the kit's RC rules of each corner and set the
  nominal cut resistances at every corner (mcon 9.3, via 4.5, via2 and via3
  3.41, via4 0.38 ohm).
- ``make parasitics-compare`` at commit 2cf0ca8 on those SPEF files: each
  stepping's endpoints timed at ss in func under sign-off's constraints with
  sign-off's SPEF, the views' SPEF and the router's extraction as release
  1.3's views had it, rev B also with every cut resistance at zero. The
  tables below are its output (``build/parasitics/compare.rst``). The
  release 1.4 run (commit 2cf0ca8) repeated it on its own sign-off runs and
  gave the same tables line for line.
- ``make router-extraction-options``: the router's extractor under each of
  its versions and options (``tools/README.rst``).
- ``make views-timing-check`` and ``make views-timing-cases`` with the
  rebuilt views, at commit ea693bf and again in the release 1.4 run, with the
  same figures.

The timing in these runs is the router's timer, which reads rev B's flag path
at +0.137 ns with sign-off's SPEF, 2 ps below sign-off's own timer.

Cause
=====

.. list-table:: Rev B's flag path at ss, by extraction
   :header-rows: 1
   :widths: 70 30

   * - Extraction
     - Setup slack
   * - Sign-off's SPEF
     - +0.137 ns
   * - Views' SPEF (sign-off's extractor, max cut resistances)
     - +0.119 ns
   * - Views' extraction with every cut resistance at zero
     - +0.141 ns
   * - The router's extraction (release 1.3's views, nominal cut resistances)
     - -0.082 ns
   * - The router's extraction with every cut resistance at zero
     - -0.085 ns

The cut resistances move the path by 0.004 ns at the nominal values and by
0.022 ns at the slow corner's. With every cut resistance at zero the router's
extraction stays 0.226 ns below sign-off's extractor (-0.085 against
+0.141 ns), far from the 0.01 ns that the plan expected. The loss is the
extractor's, not the cuts'.

**Cause.** The views' SPEF of release 1.3 was written by the router's own
extractor, which, with the same rules and cut resistances as sign-off's,
gives short nets more capacitance (about 0.11 fF more at each mcon and
0.16 fF at each met1 to met2 via, a median 29% on nets under 20 um), so each
of the flag path's 21 data stages was 1 to 6% slower, 0.243 ns in all, while
the long clock nets came out lighter and gave back 0.034 ns.

The path net by net, with sign-off's SPEF against the router's extraction
(lengths and cuts from rev B's final DEF; R is the sum of the net's
resistors, C its total capacitance; a stage is the driver's delay and the
wire's to the next pin):

=============  ==================  =================================  =============================  ==============  ==============  =============  =============  =================  =================
part           net                 length um                          cuts                           R ohm sign-off  R ohm router's  C fF sign-off  C fF router's  stage ps sign-off  stage ps router's
=============  ==================  =================================  =============================  ==============  ==============  =============  =============  =================  =================
launch clock   clk                 met1:2 met3:203 met4:746           mcon:2 via:2 via2:3 via3:7     287             286             158.65         129.36         358                301              
launch clock   clknet_0_clk        met2:2 met3:1148 met4:188          mcon:8 via:8 via2:8 via3:20    524             517             205.94         203.34         687                650              
launch clock   clknet_leaf_1_clk   met1:22 met2:133 met3:647 met4:82  mcon:9 via:11 via2:7 via3:8    619             607             117.72         116.26         570                566              
launch clock   clknet_4_11_0_clk   met3:89 met4:135                   mcon:2 via:2 via2:2 via3:4     101             100             36.23          32.61          460                446              
launch clock   clknet_5_11_0_clk   met1:2 met2:16                     mcon:2 via:2                   59              57              3.13           3.53           321                314              
launch clock   clknet_6_8__f_clk   met2:3 met3:361 met4:325           mcon:8 via:8 via2:8 via3:9     335             330             124.05         114.66         404                394              
launch clock   clknet_leaf_45_clk  met1:28 met2:23                    mcon:7 via:8                   191             184             8.71           10.86          387                389              
data           u_east_tx.lane[0]   met1:20 met2:12                    mcon:8 via:5                   154             147             5.55           6.97           835                852              
data           _02815_             met1:7 met2:10                     mcon:5 via:4                   96              92              3.31           3.94           554                575              
data           _02816_             met1:29 met2:107 met3:64           mcon:15 via:21 via2:5          502             484             39.61          42.10          720                736              
data           net3494             met1:130 met2:21 met3:66           mcon:11 via:9 via2:5           433             422             37.21          37.95          532                539              
data           net3492             met1:33 met2:83 met3:57 met4:7     mcon:15 via:17 via2:12 via3:2  484             465             36.07          39.54          528                540              
data           net3493             met1:59 met2:70 met3:102           mcon:14 via:17 via2:11         496             476             41.89          45.04          449                461              
data           net3491             met1:85 met2:48 met3:26            mcon:18 via:29 via2:4          552             529             30.07          34.95          403                418              
data           _02927_             met1:1 met2:2                      mcon:2 via:2                   34              33              0.61           0.92           212                221              
data           net4152             met1:23 met2:38 met3:52            mcon:4 via:7 via2:5            202             197             22.75          23.86          438                445              
data           _02928_             met1:1                             mcon:2                         20              20              0.16           0.26           360                364              
data           _02929_             met1:11 met2:4                     mcon:3 via:2                   63              61              2.80           3.44           216                228              
data           _02957_             met1:10 met2:10                    mcon:3 via:2                   72              69              3.51           4.06           410                424              
data           _02974_             met1:1 met2:17 met3:2              mcon:3 via:3 via2:2            81              78              4.33           4.93           361                372              
data           _02975_             met1:29 met2:26 met3:19 met4:12    mcon:3 via:5 via2:4 via3:2     172             168             16.57          17.67          559                575              
data           eco_revb_net_50     met1:7 met2:27                     mcon:3 via:4                   104             102             5.32           6.06           544                559              
data           eco_revb_net_47     met1:18 met2:14 met3:24            mcon:3 via:4 via2:2            114             110             12.03          12.77          720                736              
data           eco_revb_net_198    met1:12 met2:6 met3:26             mcon:2 via:2 via2:2            71              70              10.06          10.35          714                726              
data           eco_revb_net_196    met1:9 met2:18                     mcon:2 via:2                   74              72              5.58           6.20           409                419              
data           eco_revb_net_195    met2:56 met3:41                    mcon:2 via:2 via2:2            137             136             15.33          15.76          451                459              
data           eco_revb_net_190    met1:46 met2:63 met3:54 met4:7     mcon:2 via:4 via2:2 via3:2     247             244             26.62          27.28          397                404              
data           eco_revb_net_187    met1:149 met2:18                   mcon:2 via:4                   316             313             27.70          28.46          624                630              
capture clock  clk                 met1:2 met3:203 met4:746           mcon:2 via:2 via2:3 via3:7     287             286             158.65         129.36         324                273              
capture clock  clknet_0_clk        met2:2 met3:1148 met4:188          mcon:8 via:8 via2:8 via3:20    524             517             205.94         203.34         621                588              
capture clock  clknet_leaf_1_clk   met1:22 met2:133 met3:647 met4:82  mcon:9 via:11 via2:7 via3:8    619             607             117.72         116.26         511                508              
capture clock  clknet_4_10_0_clk   met3:73 met4:23                    mcon:2 via:2 via2:2 via3:4     71              70              15.53          15.57          348                347              
capture clock  clknet_5_10_0_clk   met1:3 met2:2                      mcon:2 via:2                   37              36              1.15           1.53           219                221              
capture clock  clknet_6_7_0_clk    met3:15 met4:9                     mcon:2 via:2 via2:2 via3:2     48              47              5.38           5.66           234                236              
capture clock  clknet_7_3__f_clk   met1:1 met2:1 met3:340 met4:202    mcon:7 via:7 via2:7 via3:10    287             281             93.64          87.60          325                319              
capture clock  clknet_leaf_65_clk  met1:33 met2:53                    mcon:10 via:13                 300             290             13.09          15.06          307                307              
=============  ==================  =================================  =============================  ==============  ==============  =============  =============  =================  =================

- launch clock: 3.186 ns with sign-off, 3.062 ns with router's
- data: 10.439 ns with sign-off, 10.682 ns with router's
- capture clock: 2.888 ns with sign-off, 2.798 ns with router's
- slack: +0.137 ns with sign-off, -0.082 ns with router's

With the views' SPEF of release 1.4 the capacitance of every net equals
sign-off's, and the resistance is higher by the slow corner's cuts: the data
stages take 0.017 ns more in all and the slack is +0.119 ns (the same table
from ``make parasitics-compare``, "against the views").

What the router's extraction adds per um and per cut, by least squares over
the nets of rev B:

============  ========
term          fF added
============  ========
met1 per um   -0.0019 
met2 per um   -0.0066 
met3 per um   -0.0054 
met4 per um   -0.0137 
mcon per cut  +0.1080 
via per cut   +0.1633 
via2 per cut  -0.0731 
via3 per cut  -0.0262 
============  ========

Least squares over 24680 nets; the terms explain 58% of the spread.

Groups of nets
==============

The three groups of rev B's nets, by the method that routed them: the flow's
own, the nets that rev A1's metal route spliced into held wiring (27 of its
39; the ECO route step of the flag stage or rev B later rerouted the other
12), and the nets that the flag stage's and rev B's ECO route step routed
(with the diode repair and the neighbours that it moved). Against the
router's extraction:

============================  =====  ================  ===============  ===================  ============  ==============  ===================
nets                          count  median length um  cuts per 100 um  C router's/sign-off  nets < 20 um  nets >= 100 um  R router's/sign-off
============================  =====  ================  ===============  ===================  ============  ==============  ===================
the flow's                    24018  16                31               1.185                1.293         1.000           0.971              
spliced by the metal route    27     29                39               1.096                1.293         1.016           0.966              
routed by the ECO route step  635    51                19               1.097                1.205         1.040           0.969              
============================  =====  ================  ===============  ===================  ============  ==============  ===================

The groups differ in their medians only as their lengths do: short nets gain
about 20 to 30% in each group and nets of 100 um or more within 4%. The ECO
nets are not written or extracted differently. Against the views of release
1.4 the capacitance of every group equals sign-off's, and the resistance is
1.8 to 2.2 times sign-off's in the median, the slow corner's cuts:

============================  =====  ================  ===============  ================  ============  ==============  ================
nets                          count  median length um  cuts per 100 um  C views/sign-off  nets < 20 um  nets >= 100 um  R views/sign-off
============================  =====  ================  ===============  ================  ============  ==============  ================
the flow's                    24018  16                31               1.000             1.000         1.000           1.993           
spliced by the metal route    27     29                39               1.000             1.000         1.000           2.241           
routed by the ECO route step  635    51                19               1.000             1.000         1.000           1.834           
============================  =====  ================  ===============  ================  ============  ==============  ================

Paths that lose more than 0.05 ns
=================================

Every endpoint of each stepping at ss in func, sign-off's SPEF against the
views' (the first five of each list), and the count against the router's
extraction:

Rev A1, against the views of release 1.4:

61 of 7405 endpoints lose more than 0.05 ns; the largest loss is 0.080 ns.

========================================================  ==========================================  ==============  ===========  =======
endpoint                                                  startpoint                                  slack sign-off  slack views  loss ns
========================================================  ==========================================  ==============  ===========  =======
u_control_regs.bank_wdata[3]$_DFFE_PP_/DE                 u_core_reset.second_stage$_DFF_P_/Q         +5.054          +4.974       0.080  
u_turn_buffer.g_bank[0].u_sram.u_macro/addr1[3]           u_beam_sequencer.read_address[3]$_DFF_P_/Q  +7.119          +7.054       0.066  
lanes[2].u_beam_lane.u_coef_bank.u_sram.u_macro/addr0[1]  u_control_regs.bank_address[1]$_DFFE_PP_/Q  +6.513          +6.452       0.061  
u_turn_buffer.g_bank[3].u_sram.u_macro/addr1[3]           u_beam_sequencer.read_address[3]$_DFF_P_/Q  +6.743          +6.682       0.060  
u_control_regs.zone_entry[11].value[8]$_DFF_PP0_/D        u_ahb_port.cross_wdata[8]$_DFFE_PP_/Q       +6.777          +6.717       0.060  
========================================================  ==========================================  ==============  ===========  =======

Rev A1, against the router's extraction: 1915 of 7405 endpoints lose more than 0.05 ns; the largest loss is 0.285 ns.

Rev B, against the views of release 1.4:

64 of 7408 endpoints lose more than 0.05 ns; the largest loss is 0.080 ns.

========================================================  ==========================================  ==============  ===========  =======
endpoint                                                  startpoint                                  slack sign-off  slack views  loss ns
========================================================  ==========================================  ==============  ===========  =======
u_control_regs.bank_wdata[3]$_DFFE_PP_/DE                 u_core_reset.second_stage$_DFF_P_/Q         +5.052          +4.972       0.080  
u_turn_buffer.g_bank[0].u_sram.u_macro/addr1[3]           u_beam_sequencer.read_address[3]$_DFF_P_/Q  +7.117          +7.052       0.066  
lanes[2].u_beam_lane.u_coef_bank.u_sram.u_macro/addr0[1]  u_control_regs.bank_address[1]$_DFFE_PP_/Q  +6.512          +6.447       0.065  
u_turn_buffer.g_bank[3].u_sram.u_macro/addr0[7]           u_control_regs.bank_address[7]$_DFFE_PP_/Q  +6.444          +6.382       0.062  
u_control_regs.zone_entry[11].value[8]$_DFF_PP0_/D        u_ahb_port.cross_wdata[8]$_DFFE_PP_/Q       +6.774          +6.715       0.060  
========================================================  ==========================================  ==============  ===========  =======

Rev B, against the router's extraction: 1891 of 7408 endpoints lose more than 0.05 ns; the largest loss is 0.284 ns.

Loksa-BF-100, against the views of release 1.4:

35 of 8955 endpoints lose more than 0.05 ns; the largest loss is 0.083 ns.

========================================================  ==========================================  ==============  ===========  =======
endpoint                                                  startpoint                                  slack sign-off  slack views  loss ns
========================================================  ==========================================  ==============  ===========  =======
u_ahb_port.hrdata[7]$_DFFE_PN0P_/D                        u_ahb_port.waiting$_DFFE_PN0P_/Q            +13.127         +13.044      0.083  
u_ahb_port.hrdata[5]$_DFFE_PN0P_/D                        u_ahb_port.waiting$_DFFE_PN0P_/Q            +12.985         +12.902      0.082  
u_ahb_port.hrdata[3]$_DFFE_PN0P_/D                        u_ahb_port.waiting$_DFFE_PN0P_/Q            +13.038         +12.957      0.081  
u_ahb_port.hrdata[13]$_DFFE_PN0P_/D                       u_ahb_port.waiting$_DFFE_PN0P_/Q            +12.938         +12.857      0.081  
u_ahb_port.hrdata[0]$_DFFE_PN0P_/D                        u_ahb_port.waiting$_DFFE_PN0P_/Q            +13.070         +12.991      0.079  
========================================================  ==========================================  ==============  ===========  =======

Loksa-BF-100, against the router's extraction: 2263 of 8955 endpoints lose more than 0.05 ns; the largest loss is 0.271 ns.

Rev A (superseded), against the views of release 1.4:

61 of 7405 endpoints lose more than 0.05 ns; the largest loss is 0.080 ns.

========================================================  ==========================================  ==============  ===========  =======
endpoint                                                  startpoint                                  slack sign-off  slack views  loss ns
========================================================  ==========================================  ==============  ===========  =======
u_control_regs.bank_wdata[3]$_DFFE_PP_/DE                 u_core_reset.second_stage$_DFF_P_/Q         +5.054          +4.974       0.080  
u_turn_buffer.g_bank[0].u_sram.u_macro/addr1[3]           u_beam_sequencer.read_address[3]$_DFF_P_/Q  +7.119          +7.054       0.066  
lanes[2].u_beam_lane.u_coef_bank.u_sram.u_macro/addr0[1]  u_control_regs.bank_address[1]$_DFFE_PP_/Q  +6.514          +6.453       0.061  
u_turn_buffer.g_bank[3].u_sram.u_macro/addr1[3]           u_beam_sequencer.read_address[3]$_DFF_P_/Q  +6.744          +6.684       0.060  
u_control_regs.zone_entry[11].value[8]$_DFF_PP0_/D        u_ahb_port.cross_wdata[8]$_DFFE_PP_/Q       +6.777          +6.717       0.059  
========================================================  ==========================================  ==============  ===========  =======

Rev A (superseded), against the router's extraction: 1918 of 7405 endpoints lose more than 0.05 ns; the largest loss is 0.285 ns.

Against release 1.4's views, the paths that lose more than 0.05 ns are
long, cut-heavy nets with at least 2.88 ns of slack (rev B), 3.64 ns (rev A1)
and 4.76 ns (Loksa-BF-100): SRAM address and write data, the zone table's
writes and the AHB read data. Against the router's extraction about a quarter
of the endpoints lose more than 0.05 ns, up to 0.285 ns on the lanes'
multiply-accumulate.

The router's extractor
======================

No version or option of the router's extractor gives sign-off's capacitance
(``make router-extraction-options``; median capacitance against sign-off's
over all nets, nets under 20 um and nets of 100 um or more, and the flag
path's slack):

.. list-table:: The router's extraction of rev B at ss
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Version or option
     - Median
     - Under 20 um
     - 100 um and more
     - Flag path
   * - current (``main``, ``f48ff27f``)
     - 1.181
     - 1.292
     - 1.002
     - -0.082 ns
   * - older (``e6c046fa``, ``164eeb49``, ``79f63564``)
     - 1.094
     - 1.190
     - 0.974
     - +0.087 ns
   * - sign-off's context depth and coupling reach
     - 1.181
     - 1.292
     - 1.002
     - -0.082 ns
   * - no coupling threshold
     - 1.181
     - 1.292
     - 1.002
     - -0.082 ns

The views' SPEF is therefore extracted by sign-off's extractor from the
final DEF (``flow/views_spef.tcl``), with the cut resistances of the kit's
``max``, ``nom`` and ``min`` technology LEF at ss, tt and ff. Every
revision's views were rebuilt (491fa4d); the abstracts are unchanged and the
Liberty views follow the new SPEF. Which extractor is nearer the silicon was
not measured: the router's may count via pads that sign-off's leaves out, and
if it is right the block is slower than sign-off says by about 0.2 ns on its
long data paths.

The views' timing check
=======================

.. list-table:: Each stepping timed with its own views' SPEF and SDC (worst slack, ns)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Stepping, mode
     - Setup ss
     - Setup tt
     - Setup ff
     - Hold ss
     - Hold tt
     - Hold ff
   * - Rev A1, func
     - +0.319
     - +0.999
     - +1.261
     - +0.382
     - +0.169
     - +0.102
   * - Rev A1, shift
     - +11.818
     - +17.509
     - +18.251
     - +0.481
     - +0.200
     - +0.105
   * - Rev B, func
     - +0.119
     - +0.999
     - +1.261
     - +0.385
     - +0.171
     - +0.103
   * - Rev B, shift
     - +11.702
     - +17.152
     - +18.005
     - +0.491
     - +0.202
     - +0.106
   * - Loksa-BF-100, func
     - +1.580
     - +3.499
     - +4.145
     - +0.477
     - +0.182
     - +0.093
   * - Loksa-BF-100, shift
     - +13.046
     - +18.077
     - +19.193
     - +0.477
     - +0.182
     - +0.093
   * - Rev A (superseded), func
     - +0.319
     - +0.999
     - +1.261
     - +0.382
     - +0.169
     - +0.102
   * - Rev A (superseded), shift
     - +11.818
     - +17.509
     - +18.251
     - +0.482
     - +0.200
     - +0.105

Every current stepping passes: no negative slack, all six corners and modes
present, no driver of a loaded net without parasitics (the 384 drivers with
no load, such as unused carry outputs and the antenna load cells' outputs,
have no wire to annotate). Rev A's figures, printed only, equal rev A1's.

``make views-timing-cases`` on rev B's layout: the unchanged views pass, and
each bad input fails with its message::

    check_views_timing: FAIL rev B: func ss_100C_1v60: setup slack -0.082 ns
    check_views_timing: FAIL rev B: func ss_100C_1v60: 1 drivers of loaded nets without parasitics, such as eco_revb_cell_165/X
    check_views_timing: FAIL rev B: shift ss_100C_1v60: 1 drivers of loaded nets without parasitics, such as eco_revb_cell_165/X
    check_views_timing: FAIL rev B: build/views_timing/cases/no_mode/results/shift_ff_n40C_1v95.txt is missing or empty

The first is the check failing on rev B's slow-corner SPEF as release 1.3's
views had it, written by the router's extractor with the nominal cut
resistances (``tests/cases/views_timing/router_spef.tcl``).

Rev B1 and rev A2
=================

Rev B meets its views' timing at every corner and mode, with +0.119 ns of
setup at ss, and rev A1 with +0.319 ns, so nothing is left short for a metal
change: neither rev B1 nor rev A2 was built, and rev B stays a current
stepping. The free spare gates within 90 um of each net of rev B's flag path,
listed for any later change (a size-1 driver's reach; distance from the
spare's origin to the net's nearest wire):

=================  ===========  =======  =================================================================
net                free spares  buffers  nearest (cell, um)                                               
=================  ===========  =======  =================================================================
u_east_tx.lane[0]  6            0        nand2_1 45, a22oi_2 46, mux2_1 47, inv_1 48, nor2_2 50, xor2_2 52
_02815_            6            0        nand2_1 50, a22oi_2 51, mux2_1 53, inv_1 53, nor2_2 56, xor2_2 58
_02816_            6            0        nand2_1 64, a22oi_2 65, mux2_1 66, inv_1 67, nor2_2 69, xor2_2 71
net3494            6            0        xor2_2 50, nor2_2 51, nand2_1 53, inv_1 55, a21oi_2 55, mux2_1 57
net3492            7            0        o22ai_2 10, xor2_2 11, nand2_1 13, inv_1 15, nor2_2 18, mux2_1 22
net3493            16           0        o22ai_2 30, nor2_2 36, xor2_2 38, nand2_1 39, mux2_1 40, inv_1 41
net3491            4            0        xor2_2 83, nor2_2 86, o22ai_2 89, inv_1 89                       
_02927_            0            0        -                                                                
net4152            1            0        inv_1 85                                                         
_02928_            0            0        -                                                                
_02929_            0            0        -                                                                
_02957_            0            0        -                                                                
_02974_            0            0        -                                                                
_02975_            0            0        -                                                                
eco_revb_net_50    0            0        -                                                                
eco_revb_net_47    0            0        -                                                                
eco_revb_net_198   0            0        -                                                                
eco_revb_net_196   0            0        -                                                                
eco_revb_net_195   0            0        -                                                                
eco_revb_net_190   12           1        nor2_2 10, mux2_1 14, inv_1 15, nand2_1 17, buf_2 19, xor2_2 21  
eco_revb_net_187   12           1        nor2_2 10, nand2_1 13, mux2_1 14, inv_1 16, inv_1 16, nand2_1 18 
=================  ===========  =======  =================================================================

261 free spare gates in the layout; reach 90 um.

Weaknesses
==========

- Sign-off extracts with the nominal cut resistances at every corner; only
  the views' timing check judges the corners' own. It runs in ``make
  signoff``, not in CI.
- The two extractors disagree by about 0.2 ns on long paths, and which is
  nearer the silicon was not measured here.
- The views' SDC names the slow library for its driving cells; the check
  takes the same cells from the corner's library at tt and ff.
- The flag stage has no hand-off views, so the check does not cover it.
