Runs
====

Each row is a run that decided something. Slacks are worst slacks in ps
(setup at SS, hold at FF), TNS is at SS, and area is the die. The records
beside this file give the cause and fix of each. Runs of whole sign-off leave
their figures in ``signoff.csv`` (written by ``signoff run --record``), and
short excerpts of their reports are in ``excerpts/``.

===  =========  =======  ================  =====  ===  =====  ========  ======  ==================  ==========================
run  level      commit   stage reached     WNS    TNS  hold   overflow  DRC     area (um)           record
===  =========  =======  ================  =====  ===  =====  ========  ======  ==================  ==========================
S1   tile       982b7c3  synthesis, N 5-9  --     --   --     --        --      --                  ``S1-first-synthesis.rst``
S2   top        8d3d877  synthesis         -773   --   --     --        --      --                  ``S2-reset-bypass.rst``
P1   both, N 7  8b3c6f7  placement         +17.5  0    --     --        --      116.6 x 97.2 core   ``P2-placement.rst``
P2   both, N 9  d6c2957  placement         +17.0  0    --     --        --      120.1 x 100.4 tile  ``P2-placement.rst``
T1   tile       70c94ef  whole sign-off    +35.5  0    +6.8   0         0       120.1 x 100.4       ``T2-tile-signoff.rst``
T2   tile       2e137e1  whole sign-off    +35.5  0    +6.8   0         0       120.1 x 100.4       ``T2-tile-signoff.rst``
T3   tile       ad61cc7  whole sign-off    +35.5  0    +6.8   0         0       120.1 x 100.4       ``T2-tile-signoff.rst``
U1   top        70c94ef  global route      --     --   --     55,000    --      537.8 x 268.9       ``U-top-layout.rst``
U2   top        70c94ef  whole sign-off    +16.9  0    +6.8   0         40,653  537.8 x 268.9       ``U-top-layout.rst``
U4   top        70c94ef  whole sign-off    +15.4  0    +7.7   0         0       537.8 x 268.9       ``U-top-layout.rst``
U5   top        2e137e1  whole sign-off    +15.4  0    +7.7   0         0       537.8 x 268.9       ``U-top-layout.rst``
U6   top        ad61cc7  whole sign-off    +15.5  0    +10.2  0         0       537.8 x 268.9       ``U-top-layout.rst``
===  =========  =======  ================  =====  ===  =====  ========  ======  ==================  ==========================

P2's WNS column gives the top's worst slack at placement; the tile's was
+26.6 ps. In every run TNS and the hold misses were zero. U1, U2, U4 and T1 were
runs of the flow before it was committed, on the commit named. DRC counts markers
of rules that stock ASAP7 blocks do not break; sign-off notes the others
(12,361 in the tile) and does not judge them.
