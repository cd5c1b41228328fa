Layout runs
===========

Top runs
--------

The top ``mfe_top`` is laid out by ``floorplan-top``, ``place-top``, ``cts-top`` and
``global-route-top``; ``detail-route-top``, ``final-top`` and ``gds-top`` follow once the
global route leaves no overflow. Slack is at the slow corner for setup and at the fast
corner for hold, on estimated wires. Utilization is cells and SRAMs over the top's own area
outside the slices. Overflow is in gcell edges over capacity.

===  =====================  ==========  ========  ==========  ===============  ===========================  ======
Run  Stage reached          WNS (ns)    TNS (ns)  Hold (ns)   Overflow         DRC                          Util.
===  =====================  ==========  ========  ==========  ===============  ===========================  ======
1    global route           -0.117      -0.237    +0.069      40,932 edges     not routed                   64.1%
===  =====================  ==========  ========  ==========  ===============  ===========================  ======

1. ``mfe_top_1_floorplan_to_global_route.rst``: the floorplan on the routed slice, scan,
   the reset tree, the supply trial and the global route that does not close.

``mfe_top_layout.png`` shows the top's grid after the clock tree (``make picture-top``).
