===================================================
Global-route timing against routed timing, run 13
===================================================

Run 13 met setup after global route (+0.09 ps at the slow corner on the flow's constraints) and
read -81.7 ps on the routed, extracted database, and run 9 lost 14 ps the same way. Repair after
global route works from the estimate, so this record measures where the estimate and the
extraction part, on run 13's own databases, and proposes layer figures and a setup margin for
that repair.

How the two stages were timed
=============================

Both stages were timed in ORFS sessions of the flow variant ``corr`` on two threads, with the
stage's own SDC (the flow's constraints as the flow wrote them), both corners loaded and
propagated clocks. The scripts are in ``scripts/correlation/``, and every file they write goes to
``build/flow/results/asap7/sebastopol_mshr/corr/``:

.. code-block:: text

   make -f /opt/orfs/flow/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow NUM_CORES=2 \
     FLOW_VARIANT=corr run RUN_SCRIPT=scripts/correlation/grt_timing.tcl

``grt_timing.tcl`` loads ``5_1_grt.odb`` and runs ``estimate_parasitics -global_routing``. The
database keeps the stage's global routes, so the estimate ran without a new global route and
without reading ``route.guide``, and it gives the stage's own figure (``worst slack max 0.09``,
``tns max 0.0``). It also writes the estimate as SPEF and the global route's segments.
``routed_timing.tcl`` loads ``5_route.odb`` with ``eco/5_route_before_eco.spef`` and gives the
final report's figure (``worst slack max -81.68``, ``tns max -11164.2``). Per net,
``net_parasitics.py`` takes wire per layer and vias from the segments and from ``6_final.def``
(the same wires as ``5_route.odb``), and resistance and capacitance from both SPEF files.
``fit_layers.py`` fits the figures per layer, ``endpoints.py`` and ``path_nets.py`` compare the
endpoints and paths, and ``grt_compare.tcl`` times the routed worst paths again on
``5_1_grt.odb`` with the flow's figures and then with trial figures. They ran in the order
``grt_timing.tcl``, ``routed_timing.tcl``, ``worst_paths.py``, ``net_parasitics.py``,
``fit_layers.py``, ``grt_compare.tcl`` (once as it is and once with ``RC_TRIAL=capacitance``),
then ``endpoints.py``, ``path_nets.py`` and ``layer_choice.py``. Only one routed database was
loaded at a time.

The 100 worst endpoints
=======================

The 100 worst routed setup endpoints range from -81.7 ps to -25.6 ps. At global route every one
of them had met setup, by +0.3 ps to +42.8 ps. Each lost between 28 and 89 ps in routing:

=====================================  ========  ========  ========  =========  =========
Routed minus global route, 100 worst   Mean      Median    Largest   10% lose   90% lose
                                                                     more than  more than
=====================================  ========  ========  ========  =========  =========
Flow's layer figures                   -50.7 ps  -50.1 ps  -89.0 ps  69.7 ps    31.3 ps
=====================================  ========  ========  ========  =========  =========

No endpoint of the 100 got better. Chosen by their routed slack, these are the endpoints that
lost most; over all endpoints below 150 ps at both stages the mean loss is 10.5 ps, with an rms
spread of 23.4 ps from endpoint to endpoint. Of the 100 endpoints that were worst at global
route, the loss was 21.6 ps on average and some gained up to 34 ps, so the estimate also
misorders the endpoints.

The ten worst paths
===================

Each of the ten worst routed paths was timed on ``5_1_grt.odb`` through the same pins.
The delay of each path splits into the launch (clock arrival and clock-to-output), cell delays
and wire delays, with the capture clock on the other side. The means over the ten paths, as
their effect on slack (routed minus global route):

=========================  =========  ===========  ==========  ==========  =================
Estimate                   Slack      Launch       Cells       Wires       Capture clock
=========================  =========  ===========  ==========  ==========  =================
Flow's layer figures       -74.1 ps   +7.3 ps      -42.6 ps    -26.1 ps    -11.2 ps
=========================  =========  ===========  ==========  ==========  =================

The worst path (free-entry search into ``park_entries.picked_index_q[0]``) read +8.4 ps at global
route and -81.7 ps routed. Its cells took 42 ps more (645.6 to 687.6 ps), its wires 13 ps more
(47.3 to 60.3 ps), its launch came 15 ps later and its capture clock 15.5 ps earlier. The cells
are slower because their loads grew. On the 83 nets of the ten paths the estimate gave 393 fF and
extraction 475 fF (+21%), for 4% more wire (2,114 to 2,208 um) and 5% less resistance (89.1 to
84.7 kohm). The longest nets of the worst path:

======================  ===========  =====================  ===========  ============  ===========
Net                     Length (um)  Layers, global route   Vias         R (ohm)       C (fF)
                        GRT / route  (route adds)           GRT / route  GRT / route   GRT / route
======================  ===========  =====================  ===========  ============  ===========
``net13279``            114.0/119.4  M3 to M7 (M2)          93/123       3,314/3,436   20.5/26.4
``_013831_``            96.9/96.4    M4, M6, M7 (M4 gone)   24/22        1,533/1,427   16.6/19.9
``_003382_``            78.1/78.7    M2 to M7               40/45        1,889/1,764   13.9/18.5
``_061229_``            61.6/62.0    M3, M4, M6, M7 (M5)    19/25        1,108/1,103   10.4/13.4
``_061208_``            45.0/47.9    M2 to M4               13/41        1,868/1,887   8.6/10.5
``net13277``            21.7/21.8    M2, M3 (M4)            10/33        1,344/1,219   4.3/4.5
======================  ===========  =====================  ===========  ============  ===========

The detailed router kept the wire length and the layers of these nets within a few percent. The
resistance fell slightly, and the capacitance rose by 6% to 34%.

Per layer
=========

``fit_layers.py`` fits resistance and capacitance per unit length for each layer by least
squares over the signal nets, with the rows divided by the net's length. Fitted on the estimate
against its own segments, the fit gives back the flow's ``set_layer_rc`` resistance within 3% on
M3 to M7 and its capacitance within 3% on M4 to M7 (the pin stubs raise M2 and M3), so the
method holds. Fitted on the extraction against the routed wires (54,395 nets
from 1 to 2,000 um; rms error 0.21 ohm/um and 0.028 fF/um):

=====  ==========  ==========  ===========  ===========  ============  ============
Layer  R, flow     R, routed   C, flow      C, routed    Wire, global  Wire, routed
       (ohm/um)    (ohm/um)    (fF/um)      (fF/um)      route (um)    (um)
=====  ==========  ==========  ===========  ===========  ============  ============
M2     46.2        29.9        0.185        0.196        231,472       192,359
M3     36.3        31.3        0.154        0.168        251,010       270,152
M4     20.3        18.0        0.189        0.210        232,742       275,105
M5     19.3        19.0        0.172        0.159        96,013        100,573
M6     11.9        11.9        0.176        0.207        160,040       162,806
M7     12.5        12.5        0.147        0.173        36,031        34,288
=====  ==========  ==========  ===========  ===========  ============  ============

Extraction finds each via at 17.6 ohm (V1), 17.7 (V2, V3), 12.1 (V4), 12.2 (V5) and 8.6 (V6),
within 5% of the platform's figures, but the routed wires have 2.4 times the estimate's V2 vias
(626,424 against 259,754) and 3.4 times its V3 vias. Over all signal nets the two stages differ
little (capacitance +2.4%, resistance -12%), because the estimate overstates short nets and
understates long ones:

=====================  ======  ================  ================  ============
Wire at global route   Nets    C, routed / GRT   R, routed / GRT   Wire ratio
=====================  ======  ================  ================  ============
under 5 um             73,762  0.63              0.67              0.98
5 to 20 um             12,444  1.01              0.91              1.05
20 to 60 um            7,855   1.05              0.92              1.04
60 um and more         5,270   1.12              0.99              1.02
=====================  ======  ================  ================  ============

The estimate adds a stub from each pin to the centre of its routing cell (in the fit of the
estimate on its own segments, 0.11 fF a net and 43 ohm for each V1 via against the platform's
17), which is too much for a short net.
A long net has more capacitance than the layer figures give, mostly from coupling, which is 62%
of the routed capacitance on the paths' nets and 58% over all signal nets. Even with the fitted
layer figures, the paths' nets have 11% more capacitance than their routed layers predict
(475 fF against 427 fF). We take this to be the coupling in the dense free-search and
parked-load logic that these paths cross, which was not traced net by net.

The layers chosen at global route were kept. For the 18,668 signal nets of 10 um or more, the
layer carrying most of the net's wire stayed the same on 89.1%, and M6 and M7 carry 22.0% of the
wire at global route and 21.5% routed. Most of the changes are nets mainly on M2 moving to M3 or
M4 (1,724 of 4,659), which is where the M2 wire went.

Clock nets are the exception to the rise in capacitance. Over the 1,376 clock nets the estimate
gave 5,406 fF and 1,894 kohm, and extraction gave 4,750 fF and 1,525 kohm. The estimate treats
clock and signal nets alike, so any higher layer figure also lengthens the estimated clock
tree.

Corrected figures, tried on the global-route database
=====================================================

Layer figures were fitted so that the estimate on the global routes meets the extraction over
the signal nets of 10 um or more (18,668). The fit keeps the estimate's pin stubs and vias as
they are and changes only the per-length figures. Two variants were timed with
``grt_compare.tcl``: the fitted resistance and capacitance, and the fitted capacitance with the
flow's resistance, which the routed fit above confirms on M3 to M7.

=====  ==========  ============  ===========  =============
Layer  R, flow     R, fitted     C, flow      C, fitted
       (ohm/um)    (ohm/um)      (fF/um)      (fF/um)
=====  ==========  ============  ===========  =============
M2     46.2        39.7          0.185        0.191
M3     36.3        32.6          0.154        0.154
M4     20.3        21.5          0.189        0.215
M5     19.3        17.5          0.172        0.166
M6     11.9        10.6          0.176        0.204
M7     12.5        9.5           0.147        0.172
=====  ==========  ============  ===========  =============

===============================  =========  ===========  =============  ==========  ========
Estimate on 5_1_grt.odb          WNS        TNS          Failing        Mean loss   90% lose
                                                         endpoints      of 100      at most
===============================  =========  ===========  =============  ==========  ========
Flow's figures                   +0.09 ps   0            0              50.7 ps     69.7 ps
Fitted R and C                   -32.6 ps   -5,762 ps    586            33.9 ps     54.2 ps
Fitted C, flow's R (proposed)    -34.5 ps   -9,790 ps    802            28.7 ps     48.0 ps
Routed, extracted                -81.7 ps   -11,164 ps   684            --          --
===============================  =========  ===========  =============  ==========  ========

The mean loss and the 90% column are for the 100 worst routed endpoints. With the proposed
figures the ten paths split as follows (routed minus estimate, means):

=========================  =========  ===========  ==========  ==========  =================
Estimate                   Slack      Launch       Cells       Wires       Capture clock
=========================  =========  ===========  ==========  ==========  =================
Flow's layer figures       -74.1 ps   +7.3 ps      -42.6 ps    -26.1 ps    -11.2 ps
Fitted C, flow's R         -45.9 ps   +30.5 ps     -22.7 ps    -22.3 ps    -29.1 ps
=========================  =========  ===========  ==========  ==========  =================

The higher capacitance halves the error on the cells. The wire delay is hardly closer, and the
estimated clock tree is now about 30 ps slower than the routed one at both ends of the path. The
two clock errors cancel on average but not path by path (-18 ps on the worst path). An earlier
trial, with figures fitted on the SPEF's node capacitance alone, which leaves out the estimate's
pin stubs (0.206, 0.163, 0.216, 0.168, 0.206 and 0.177 fF/um on M2 to M7), read -40.2 ps
(TNS -11,514 ps) with a mean loss of 25.5 ps on the 100, but failed 836 endpoints.

The 100 worst routed endpoints are chosen by their routed slack, so their loss is larger than
the typical one. Over the 6,800 to 7,050 endpoints below 150 ps at both stages, routed minus
estimate is -10.5 ps on average with the flow's figures (rms 23.4 ps), and +11.2 ps with the
proposed figures (rms 27.1 ps). The correction moves the mean past zero and leaves the spread
from endpoint to endpoint as it was, and that spread is what repair at global route has to
cover.

Proposed lines for ``flow/setup.tcl``
=====================================

These replace the platform's signal layers and leave its vias, M1, M8 and M9 as they are:

.. code-block:: tcl

   set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.914E-01
   set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.544E-01
   set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.149E-01
   set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.660E-01
   set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.038E-01
   set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.720E-01

   set_wire_rc -signal -resistance 4.31E-02 -capacitance 1.93E-01
   set_wire_rc -clock -resistance 5.65E-02 -capacitance 1.76E-01

The two ``set_wire_rc`` lines are the extraction averaged over the routed length of the signal
nets (1,035,282 um) and the clock nets (27,016 um). They feed only the placement estimate, which
takes a Steiner length shorter than the routed one, so they are a floor. They were not tried.

The residue as a setup margin
=============================

A margin for repair after global route (``SETUP_SLACK_MARGIN``, read by ``repair_timing_helper``
in ORFS's ``global_route.tcl``) has to put the endpoints that later fail below it. Of the 684
endpoints that fail after routing, the estimate read them as follows:

===============================  ==========  ==========  ==========  ==========  ===============
Estimate                         Half under  90% under   95% under   All under   Endpoints under
                                                                                 the 95% figure
===============================  ==========  ==========  ==========  ==========  ===============
Flow's figures                   17.4 ps     35.5 ps     40.4 ps     59.4 ps     1,602
Fitted R and C                   -0.9 ps     20.5 ps     27.2 ps     43.4 ps     2,017
Fitted C, flow's R (proposed)    -6.4 ps     16.3 ps     23.5 ps     41.5 ps     2,171
===============================  ==========  ==========  ==========  ==========  ===============

We propose ``SETUP_SLACK_MARGIN = 40`` with the flow's figures as they are, or 25 ps with the
lines above. Either puts about 95% of run 13's routed failures in front of repair. The corrected
figures need the smaller margin but bring more endpoints under it (2,171 against 1,602), since
they make the estimate more pessimistic on endpoints that do not fail. So the margin, not the
layer figures, does most of the work. The layer lines make the estimate's own WNS and TNS
readable (-34.5 ps and -9,790 ps against the routed -81.7 ps and -11,164 ps, where the flow's
figures read +0.09 ps and 0), which matters when the flow is judged at global route. ORFS applies
the margin at floorplan, clock tree and global route, and this flow skips the clock tree's
repair, so the margin also tightens the floorplan repair unless it is given on the command line
of the global-route stage alone. What the margin costs in area, power and run time, and whether
repair gains it back after routing, was not measured.

What was not checked
====================

* No repair was run with the corrected figures or the margin, and no route followed. The figures
  are fitted to run 13's routes and tried only on its own global-route database.
* The fast corner and hold were not compared.
* Clock nets were left out of every fit. The estimate takes the same layer figures for them, and
  the clock tree's error was measured only on the ten paths.
* The via counts come from the DEF's via names, so a via with two cuts counts once.
* The ``set_wire_rc`` lines were not tried on a placement.
