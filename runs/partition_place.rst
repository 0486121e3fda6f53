Partition placement
===================

Runs p1 to p3 take ``mirror_partition`` from synthesis through global placement on its designed
floorplan (``make partition-place``). Timing is at SS with 5% OCV, 30 ps of setup uncertainty and
ideal clocks, on the scan-swapped netlist.

p1: scan enable timed at 1 GHz
------------------------------

The first placement missed by 555 ps, and every one of the worst paths started at ``scan_en``::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_transmitter.slot_data[2483]$_DFFE_PP_
    ...
    14   16.4  309.1  228.3 1297.6 ^ fanout1164/Y (HB3xp67_ASAP7_75t_L)
    ...
                            -554.9   slack (VIOLATED)

The flow leaves ``scan_en`` free so that shift paths get their hold repair, but it timed the enable's
11,000-pin net against the 1.0 ns functional clock, with 400 ps already spent outside. The enable only
changes at the shift rate, so the flow's constraints now give its own paths a multicycle of five
(setup) and four (hold). Sign-off holds ``scan_en`` by case analysis in each mode and times shift at
5.0 ns, so the exception lives in the flow alone.

p2 and p3: closed, then tracker depth 16
----------------------------------------

With the enable at the shift rate the partition placed with 145 ps to spare. The first synthesis
counted 54,866 instances at ``TRACKER_DEPTH`` 32, over the ceiling of 50,000, so the depth went to 16
(49,192 instances). The worst path of p3 runs from the release queue's count through the macro read
arbitration to the staging macros' address pins:

====  =========  ===========  ========  ======  ===========  ================
run   depth      instances    WNS ps    TNS ps  utilization  core um
====  =========  ===========  ========  ======  ===========  ================
p1    32         54,601       -554.9    -652.7  52.4%        237.7 x 118.8
p2    32         53,892       +145.3    0       52.1%        237.6 x 118.8
p3    16         48,454       +117.9    0       52.2%        231.1 x 115.6
====  =========  ===========  ========  ======  ===========  ================

TNS is in ns. Hold reads -10.1 ps in all three, on the tap port registers, which have a minimum input
delay of 0 against 10 ps of hold uncertainty with ideal clocks; the clock tree and hold repair come
in the next stage and were not run. ``check_floorplan`` passed on p3 and rejected both bad cases in
``tests/cases``.

.. image:: partition_place.png
