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
Final, before sign-off   clock tree  +0.088    0         +0.094     n/a       n/a    1.687
Final, before sign-off   global rt   +0.324    0         +0.077     3 tracks  n/a    1.693
Final, before sign-off   routed      +0.328    0         +0.075     3 tracks  0      1.693
Port buffers and names   routed      +0.262    0         +0.059     4 tracks  0      1.691
Sign-off, whole run      signed off  +0.113    0         +0.050     4 tracks  0      1.691
=======================  ==========  ========  ========  =========  ========  =====  ===========

Flow rows are the flow's own report at nominal RC. The sign-off row is the
sign-off command's run at its own corners (maximum RC for setup, minimum for
hold). ``signoff.csv`` holds that run's main figures, written by
``signoff run signoff/needlefish_na.toml --record``.

Records: ``sizing.rst`` (queue depth), ``placement.rst`` (floorplan and
placement), ``cts_route.rst`` (clock tree, reset tree and routing),
``signoff_first.rst`` (the first sign-off runs and their fixes).
