Runs
====

One row for each run that decided something. Timing is the slow corner for
setup and the fast corner for hold, in the functional mode unless noted.
Area is standard cells without SRAMs.

=======================  ==========  ========  ========  =========  ========  =====  ===========
Run                      Stage       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (mm2)
=======================  ==========  ========  ========  =========  ========  =====  ===========
Trial, 32 entries        synthesis   -1.66     -2534     n/a        n/a       n/a    2.905
Trial, 16 entries        placement   0.000     0         -0.28      n/a       n/a    1.990
10 entries, first        placement   -0.300    -3.14     -0.284     n/a       n/a    1.542
10 entries, centre 245   placement   -0.031    -0.051    -0.284     n/a       n/a    1.542
=======================  ==========  ========  ========  =========  ========  =====  ===========

Records: ``sizing.rst`` (queue depth), ``placement.rst`` (floorplan and
placement).
