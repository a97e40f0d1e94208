..
   ===========================================================================
   route-2.rst          Routing of run6, first routed database
   ===========================================================================

================================
Run route-2: routing of run6
================================

1. Run
======

Run ``run6`` (RTL ``1ead826``) was routed on tree B of runs/cts-2.rst
(commit ``1c24297``) by ``make route`` with 12 threads: the global route
stage (``flow/groute.tcl``), the detailed route stage (``flow/route.tcl``)
and the final stage (``flow/final.tcl``, commit ``7fbbbef`` with the
extraction fix of the next section).

2. Global and detailed route
============================

Global route ended without overflow, and repair on its parasitics met
setup (WNS +3 ps) after 121 buffers and 1,189 resized cells; hold repair
added 8 buffers::

    M2   615266   245415   39.89%   0 / 0 / 0
    M3   918061   335764   36.57%   0 / 0 / 0
    M4   878273   236291   26.90%   0 / 0 / 0
    M5   427433    75573   17.68%   0 / 0 / 0
    M6   730941    88608   12.12%   0 / 0 / 0
    M7   175070     5895    3.37%   0 / 0 / 0

The detailed router converged in 22 minutes and used 17 GB. Its counts
after each iteration were 29,104, 5,843, 4,410, 339, 31, 1 and 0. Route-1
(run4, about 11,800 hold buffers and the earlier grid) had still held 72
violations after eight iterations.

3. Final stage
==============

Extraction of the routed database gave setup +3.2 ps at SS and hold
-2.8 ps at FF. The first final stage extracted in the session that then
repaired, and its detailed route stopped with DRT-0255 on nets that the
repair had not touched, because extraction drops the router's patches
from the database in memory::

    [ERROR DRT-0255] Maze Route cannot find path of net u_reference_store.g_bank\[8\].u_ram.read_data\[14\] ...

The final stage now extracts in a session of its own and reads the SPEF.
Its repair round (5 ps margin) changed 248 cells and routed 473 nets again,
from 307 violations to none in three iterations.

====================================  ==============  ==============
Figure                                Before repair   After repair
====================================  ==============  ==============
Setup WNS at SS, extracted            +3.2 ps         +9.5 ps
Hold WNS at FF, extracted             -2.8 ps         +5.0 ps
Detailed route violations             0               0
====================================  ==============  ==============

The final report reads::

    cells 104576, 14746 um2; macros 5618 um2; core 38323 um2, utilization 53.1%

4. Layout
=========

The routed layout is shown in route-2.png. The banks stand along the
north and south edges, the reference and descriptor ports on the west
edge, the result ports on the east edge, and the source ports, clocks,
register port and scan ports on the north and south edges. The M7 straps
of the grid cover most of the picture.

5. Not checked
==============

The flow's slack comes from its own extraction with the flow's two
corners. Sign-off's figures for this database are in signoff-1.rst.
