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
V1   top        30b6e05  global route      --     --   --     0         --      537.8 x 268.9       ``V-closure.rst``
V2   top        30b6e05  ECO, final        +46.0  0    +10.0  0         0       537.8 x 268.9       ``V-closure.rst``
T4   tile       189e7ab  whole sign-off    +35.5  0    +6.8   0         0       120.1 x 100.4       ``V-closure.rst``
U7   top        30b6e05  whole sign-off    +47.0  0    -1.9   0         0       537.8 x 268.9       ``V-closure.rst``
V3   top        59faa5d  ECO               +32.1  0    +20.2  0         0       537.8 x 268.9       ``V-closure.rst``
V4   top        59faa5d  ECO               +6.3   0    +5.2   0         0       537.8 x 268.9       ``V-closure.rst``
U8   top        8846522  whole sign-off    +47.0  0    +2.5   0         0       537.8 x 268.9       ``V-closure.rst``
F2   top        8846522  flat timing       +22.5  0    +5.5   --        --      537.8 x 268.9       ``V-closure.rst``
V5   top        89a7593  ECO               +44.2  0    +5.8   0         0       537.8 x 268.9       ``V-closure.rst``
F3   top        cbea34b  flat timing       +25.8  0    +3.1   --        --      537.8 x 268.9       ``V-closure.rst``
T5   tile       cbea34b  whole sign-off    +35.5  0    +6.8   0         0       120.1 x 100.4       ``V-closure.rst``
U9   top        cbea34b  whole sign-off    +47.0  0    +5.8   0         0       537.8 x 268.9       ``V-closure.rst``
R1   tile       17ba71b  release sign-off  +35.5  0    +6.8   0         0       120.1 x 100.4       ``V-closure.rst``
R2   top        cbea34b  release sign-off  +47.0  0    +5.8   0         0       537.8 x 268.9       ``V-closure.rst``
R3   tile       d523420  clean release     +35.5  0    +6.8   0         0       120.1 x 100.4       ``V-closure.rst``
R4   top        d523420  clean release     +47.0  0    +5.8   0         0       537.8 x 268.9       ``V-closure.rst``
T6   tile       e5e3d8b  whole sign-off    --     --   --     0         --      120.1 x 100.4       ``W-release-1.1.rst``
T7   tile       934cdb1  whole sign-off    +38.0  0    +10.9  0         0       120.1 x 100.4       ``W-release-1.1.rst``
V6   both       934cdb1  view check, 1.0   --     --   --     --        --      --                  ``W-release-1.1.rst``
U10  top        934cdb1  whole sign-off    +16.8  0    -0.2   0         0       537.8 x 268.9       ``W-release-1.1.rst``
F4   top        934cdb1  flat timing       +16.8  0    +3.1   --        --      537.8 x 268.9       ``W-release-1.1.rst``
V7   top        7bc5da3  ECO, two passes   +8.6   0    +5.7   0         0       537.8 x 268.9       ``W-release-1.1.rst``
U11  top        ae2af50  whole sign-off    +8.6   0    +4.9   0         0       537.8 x 268.9       ``W-release-1.1.rst``
F5   top        ae2af50  flat timing       +16.4  0    +8.9   --        --      537.8 x 268.9       ``W-release-1.1.rst``
R5   tile       c9a98b9  clean release     +38.0  0    +10.9  0         0       120.1 x 100.4       ``W-release-1.1.rst``
R6   top        c9a98b9  clean release     +8.6   0    +4.9   0         0       537.8 x 268.9       ``W-release-1.1.rst``
V8   both       23e5853  final, trial      --     --   --     0         0       --                  ``X-release-1.2.rst``
F6   top        2ace12d  flat timing       +24.3  0    +7.1   --        --      537.8 x 268.9       ``X-release-1.2.rst``
V9   top        2ace12d  ECO, trial        +15.3  0    +7.1   0         0       537.8 x 268.9       ``X-release-1.2.rst``
T8   tile       b7fe4f5  whole sign-off    +38.7  0    +11.2  0         0       120.1 x 100.4       ``X-release-1.2.rst``
V10  top        e6ac661  ECO, two passes   +16.8  0    +5.1   0         0       537.8 x 268.9       ``X-release-1.2.rst``
U12  top        49c20fe  whole sign-off    +16.9  0    +5.1   0         0       537.8 x 268.9       ``X-release-1.2.rst``
F7   top        49c20fe  flat timing       +22.5  0    +5.1   --        --      537.8 x 268.9       ``X-release-1.2.rst``
V11  both       49c20fe  tile budget       --     --   --     --        --      --                  ``X-release-1.2.rst``
R7   tile       49c20fe  clean release     +38.7  0    +11.2  0         0       120.1 x 100.4       ``X-release-1.2.rst``
R8   top        49c20fe  clean release     +16.9  0    +5.1   0         0       537.8 x 268.9       ``X-release-1.2.rst``
T9   tile 1125  154a3cf  whole sign-off    +30.5  0    +1.0   0         0       120.1 x 100.4       ``Y-release-1.3.rst``
T10  tile 1125  154a3cf  whole sign-off    +30.5  0    +1.0   0         0       120.1 x 100.4       ``Y-release-1.3.rst``
F8   top 1125   154a3cf  flat timing       +14.3  0    -2.1   --        --      537.8 x 268.9       ``Y-release-1.3.rst``
F9   top 1125   f53a1c2  flat timing       +11.6  0    +5.1   --        --      537.8 x 268.9       ``Y-release-1.3.rst``
R9   both       cd0de45  clean release     +16.9  0    +5.1   0         0       537.8 x 268.9       ``Y-release-1.3.rst``
U13  top 1125   0c5a9f2  whole sign-off    +6.5   0    +3.0   0         0       537.8 x 268.9       ``Y-release-1.3.rst``
F10  top 1125   0c5a9f2  flat timing       +6.4   0    +3.1   --        --      537.8 x 268.9       ``Y-release-1.3.rst``
R10  both 1125  6438d20  clean release     +6.5   0    +3.0   0         0       537.8 x 268.9       ``Y-release-1.3.rst``
R11  both       6438d20  clean release     +16.9  0    +5.1   0         0       537.8 x 268.9       ``Y-release-1.3.rst``
T11  tile cmp   d7cffc1  whole sign-off    +23.0  0    +8.7   0         0       108.4 x 90.7        ``Z-release-1.4.rst``
T12  tile cmp   9121e5e  whole sign-off    +34.2  0    +10.6  0         0       108.4 x 90.7        ``Z-release-1.4.rst``
I1   top cmp    9121e5e  grid study (IR)   --     --   --     --        --      499.0 x 249.5       ``Z-release-1.4.rst``
T13  tile cmp   9121e5e  whole sign-off    +34.2  0    +10.6  0         0       108.4 x 90.7        ``Z-release-1.4.rst``
U14  top cmp    9121e5e  whole sign-off    +16.0  0    +5.0   0         128     499.0 x 249.5       ``Z-release-1.4.rst``
T14  tile cmp   db08e49  whole sign-off    +34.2  0    +10.6  0         0       108.4 x 90.7        ``Z-release-1.4.rst``
U15  top cmp    db08e49  whole sign-off    +16.0  0    +5.0   0         0       499.0 x 249.5       ``Z-release-1.4.rst``
F11  top cmp    db08e49  flat timing       +16.4  0    +5.1   --        --      499.0 x 249.5       ``Z-release-1.4.rst``
R12  both cmp   9d2ee27  clean release     +16.0  0    +5.0   0         0       499.0 x 249.5       ``Z-release-1.4.rst``
R13  both       9d2ee27  clean rebuild     --     --   --     --        --      537.8 x 268.9       ``Z-release-1.4.rst``
R14  both 1125  9d2ee27  clean rebuild     --     --   --     --        --      537.8 x 268.9       ``Z-release-1.4.rst``
T15  tile eco   3e0a253  whole sign-off    +38.7  0    +11.2  0         0       120.1 x 100.4       ``Z-release-1.5.rst``
T16  tile eco2  3e0a253  whole sign-off    +30.5  0    +1.0   0         0       120.1 x 100.4       ``Z-release-1.5.rst``
U16  top eco    3e0a253  whole sign-off    +16.9  0    +5.2   0         0       537.8 x 268.9       ``Z-release-1.5.rst``
U17  top eco2   3e0a253  whole sign-off    +6.5   0    +3.0   0         0       537.8 x 268.9       ``Z-release-1.5.rst``
W1   tile eco   647f75a  drc, seed 149     --     --   --     --        64/0    120.1 x 100.4       ``Z-release-1.5.rst``
W2   top eco    647f75a  drc, seed 304     --     --   --     --        128/0   537.8 x 268.9       ``Z-release-1.5.rst``
W3   tile eco2  647f75a  drc, seed 282     --     --   --     --        64/0    120.1 x 100.4       ``Z-release-1.5.rst``
W4   top eco2   647f75a  drc, seed 401     --     --   --     --        96/0    537.8 x 268.9       ``Z-release-1.5.rst``
D1   all six    --       drc draws         --     --   --     --        0       all                 ``Z-release-1.5.rst``
R15  both eco   647f75a  clean release     +16.9  0    +5.2   0         0       537.8 x 268.9       ``Z-release-1.5.rst``
R16  both eco2  8d3bb55  clean release     +6.5   0    +3.0   0         0       537.8 x 268.9       ``Z-release-1.5.rst``
B1   tile eco   29da9b4  power alone       --     --   --     --        --      120.1 x 100.4       ``Z-release-1.6.rst``
B2   top eco    29da9b4  power alone       --     --   --     --        --      537.8 x 268.9       ``Z-release-1.6.rst``
L1   tile lp    c866c59  tree, 8 ways      +23.3  0    -11.0  --        --      120.1 x 100.4       ``Z-release-1.6.rst``
L2   tile lp    c866c59  hold stage        -2.7   --   +9.6   --        --      120.1 x 100.4       ``Z-release-1.6.rst``
L3   tile lp    c866c59  tree, 3 ways      +24.1  0    -4.0   --        --      120.1 x 100.4       ``Z-release-1.6.rst``
L4   tile lp    c866c59  power alone       +30.7  0    +10.4  --        --      120.1 x 100.4       ``Z-release-1.6.rst``
L5   tile lp    dce53fe  power alone       +23.3  0    +3.3   --        --      120.1 x 100.4       ``Z-release-1.6.rst``
L6   tile lp    dce53fe  power alone       +8.9   0    +3.3   --        --      120.1 x 100.4       ``Z-release-1.6.rst``
L7   tile lp    dce53fe  power alone       +8.8   0    +9.7   --        --      120.1 x 100.4       ``Z-release-1.6.rst``
T17  tile lp    dce53fe  whole sign-off    +10.0  0    +10.2  0         0       120.1 x 100.4       ``Z-release-1.6.rst``
L8   top lp     dce53fe  ECO check         -0.7   --   --     --        --      537.8 x 268.9       ``Z-release-1.6.rst``
L9   top lp     dce53fe  ECO check         -0.9   --   --     --        --      537.8 x 268.9       ``Z-release-1.6.rst``
L10  top lp     dce53fe  ECO check         -11.2  --   --     --        --      537.8 x 268.9       ``Z-release-1.6.rst``
L11  top lp     dce53fe  power alone       +11.2  0    +5.1   --        --      537.8 x 268.9       ``Z-release-1.6.rst``
F12  both lp    dce53fe  flat timing       +8.8   0    +5.1   --        --      537.8 x 268.9       ``Z-release-1.6.rst``
L12  top lp     dce53fe  power alone       +9.7   0    +5.1   --        --      537.8 x 268.9       ``Z-release-1.6.rst``
T18  tile lp    2be700a  whole sign-off    +3.6   0    +10.2  0         0       120.1 x 100.4       ``Z-release-1.6.rst``
L13  top lp     2be700a  power alone       +4.8   0    +5.1   --        --      537.8 x 268.9       ``Z-release-1.6.rst``
F13  both lp    2be700a  flat timing       +3.6   0    +5.1   --        --      537.8 x 268.9       ``Z-release-1.6.rst``
U18  top lp     3af5146  stopped           --     --   --     --        --      537.8 x 268.9       ``Z-release-1.6.rst``
L14  top lp     5843d08  power alone       +4.8   0    +5.0   --        --      537.8 x 268.9       ``Z-release-1.6.rst``
F14  both lp    5843d08  flat timing       +3.6   0    +5.0   --        --      537.8 x 268.9       ``Z-release-1.6.rst``
U19  top lp     5843d08  whole sign-off    +4.8   0    +5.0   0         0       537.8 x 268.9       ``Z-release-1.6.rst``
R18  grades     3af5146  clean rebuild     --     --   --     --        --      all                 ``Z-release-1.6.rst``
R19  grades     3af5146  clean rebuild     --     --   --     --        --      all                 ``Z-release-1.6.rst``
R20  compact    3af5146  clean rebuild     --     --   --     --        --      all                 ``Z-release-1.6.rst``
D2   lp         --       drc draws         --     --   --     --        0       all                 ``Z-release-1.6.rst``
R17  both lp    5787190  clean sign-off    +4.8   0    +5.0   0         0       537.8 x 268.9       ``Z-release-1.6.rst``
C1   tops       23d95e5  clock paths       --     --   --     --        --      537.8 x 268.9       ``Z-release-1.7.rst``
A1   top lp     e24a6c3  ECO check         -166   --   --     --        --      537.8 x 268.9       ``Z-release-1.7.rst``
A2   top lp     e24a6c3  ECO check         -193   --   --     --        --      537.8 x 268.9       ``Z-release-1.7.rst``
A3   top lp     e24a6c3  trim              +5.4   0    +3.5   --        --      537.8 x 268.9       ``Z-release-1.7.rst``
A4   top lp     e24a6c3  trim              +5.0   0    +6.8   --        --      537.8 x 268.9       ``Z-release-1.7.rst``
A5   top lp     fd8d1db  trim              +4.0   0    +5.0   --        --      537.8 x 268.9       ``Z-release-1.7.rst``
E1   both lp    fd8d1db  pre-route check   +3.6   0    +2.4   --        --      537.8 x 268.9       ``Z-release-1.7.rst``
F15  both lp    fd8d1db  flat timing       +3.6   0    +5.0   --        --      537.8 x 268.9       ``Z-release-1.7.rst``
T19  tile lp    8a15d73  whole sign-off    +3.6   0    +10.2  0         0       120.1 x 100.4       ``Z-release-1.7.rst``
U20  top lp     8a15d73  whole sign-off    +4.3   0    +5.0   0         0       537.8 x 268.9       ``Z-release-1.7.rst``
R22  grades     0da5283  clean rebuild     --     --   --     --        --      all                 ``Z-release-1.7.rst``
R23  grades     0da5283  clean rebuild     --     --   --     --        --      all                 ``Z-release-1.7.rst``
R24  compact    0da5283  clean rebuild     --     --   --     --        --      all                 ``Z-release-1.7.rst``
D3   tops       --       drc draws         --     --   --     --        0       all                 ``Z-release-1.7.rst``
R21  both lp    24069d4  stopped           --     --   --     --        --      537.8 x 268.9       ``Z-release-1.7.rst``
R25  both lp    419a1c7  clean sign-off    +4.3   0    +5.0   0         0       537.8 x 268.9       ``Z-release-1.7.rst``
R26  both lp    95a61a2  clean sign-off    +4.3   0    +5.0   0         0       537.8 x 268.9       ``Z-release-1.7.rst``
U21  top lp     d403821  stopped           --     --   --     --        --      537.8 x 268.9       ``Z-release-1.8.rst``
Q1   all        894b8bc  verdict case      --     --   --     --        --      --                  ``Z-release-1.8.rst``
M1   regs       894b8bc  formal proof      --     --   --     --        --      --                  ``Z-release-1.8.rst``
M2   regs       894b8bc  proof probe       --     --   --     --        --      --                  ``Z-release-1.8.rst``
M3   regs       5b91dea  formal proof      --     --   --     --        --      --                  ``Z-release-1.8.rst``
D4   tops       --       drc draws         --     --   --     --        0       all                 ``Z-release-1.8.rst``
R27  both eco   894b8bc  clean release     +16.9  0    +5.2   0         0       537.8 x 268.9       ``Z-release-1.8.rst``
R28  both eco2  894b8bc  clean release     +6.5   0    +3.0   0         0       537.8 x 268.9       ``Z-release-1.8.rst``
R29  both cmp   894b8bc  clean release     +16.0  0    +5.0   0         0       499.0 x 249.5       ``Z-release-1.8.rst``
R30  both lp    894b8bc  clean release     +4.3   0    +5.0   0         0       537.8 x 268.9       ``Z-release-1.8.rst``
U22  top lp     894b8bc  whole sign-off    +4.3   0    +5.0   0         0       537.8 x 268.9       ``Z-release-1.8.rst``
M4   regs       321b70e  formal proof      --     --   --     --        --      --                  ``G-release-1.9.rst``
G1   top        4f7f867  slack, delivery   +33.5  --   +5.0   0         --      537.8 x 268.9       ``G-release-1.9.rst``
G2   top lp     4f7f867  slack, delivery   +0.7   --   +9.7   0         --      537.8 x 268.9       ``G-release-1.9.rst``
G3   both 1125  4f7f867  tile sign-off     +30.5  0    +1.0   0         0       120.1 x 100.4       ``G-release-1.9.rst``
G4   compact    4f7f867  delivery          --     --   --     0         --      499.0 x 249.5       ``G-release-1.9.rst``
G5   top        c95283b  delivery          --     --   --     0         --      537.8 x 268.9       ``G-release-1.9.rst``
G6   compact    c95283b  delivery          --     --   --     0         --      499.0 x 249.5       ``G-release-1.9.rst``
G7   top lp     14b7790  layout, stopped   --     --   --     --        --      537.8 x 268.9       ``G-release-1.9.rst``
G8   both       db24730  tile sign-off     +38.7  0    +11.2  0         0       120.1 x 100.4       ``G-release-1.9.rst``
G9   both 1125  db24730  whole sign-off    +22.1  0    +2.0   0         0       537.8 x 268.9       ``G-release-1.9.rst``
G10  compact    db24730  whole sign-off    +8.3   0    +7.3   0         0       499.0 x 249.5       ``G-release-1.9.rst``
G11  both lp    db24730  whole sign-off    +4.8   0    +6.9   0         0       537.8 x 268.9       ``G-release-1.9.rst``
G12  both       b109e8f  whole sign-off    +15.2  0    +5.1   0         0       537.8 x 268.9       ``G-release-1.9.rst``
G13  top lp     894b8bc  tree stage        --     --   --     --        --      537.8 x 268.9       ``G-release-1.9.rst``
G14  top lp     --       tree stage        --     --   --     --        --      537.8 x 268.9       ``G-release-1.9.rst``
G15  top lp     --       delivery          --     --   --     0         --      537.8 x 268.9       ``G-release-1.9.rst``
G16  both lp    6e863a7  whole sign-off    +5.0   0    +5.9   0         0       537.8 x 268.9       ``G-release-1.9.rst``
G17  both       0968790  clean rebuild     --     --   --     0         --      537.8 x 268.9       ``G-release-1.9.rst``
G18  both 1125  0968790  clean rebuild     --     --   --     0         --      537.8 x 268.9       ``G-release-1.9.rst``
G19  compact    0968790  clean rebuild     --     --   --     0         --      499.0 x 249.5       ``G-release-1.9.rst``
G20  both lp    0968790  clean rebuild     --     --   --     0         --      537.8 x 268.9       ``G-release-1.9.rst``
R31  compact    a36e8f9  clean release     +8.3   0    +7.3   0         0       499.0 x 249.5       ``G-release-1.9.rst``
N1   top        fdce150  function checks   --     --   --     --        --      --                  ``N-snapshot-bench.rst``
N2   top 1125   fdce150  function checks   --     --   --     --        --      --                  ``N-snapshot-bench.rst``
N3   compact    fdce150  function checks   --     --   --     --        --      --                  ``N-snapshot-bench.rst``
N4   top lp     fdce150  function checks   --     --   --     --        --      --                  ``N-snapshot-bench.rst``
===  =========  =======  ================  =====  ===  =====  ========  ======  ==================  ==========================

P2's WNS column gives the top's worst slack at placement; the tile's was
+26.6 ps. In every run but U7 TNS and the hold misses were zero. V1 to V5, U7,
U8 and F2 ran on the working tree just before the commit named, with the
same files as that commit; V3 and V4 tried ECO settings that were not kept.
V2 to V5 give the flow's own timing, the rest sign-off's. R1 and R2 end in
FAIL, since a release allows no pending row. R3 and R4 are
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone with an empty build
folder (35 minutes at 6 threads); the verdict of every whole run
is in its excerpt in ``excerpts/``. F2 gives the whole design's worst setup slack at
SS and hold slack at FF. U1, U2, U4 and T1 were
runs of the flow before it was committed, on the commit named. DRC counts markers
of rules that stock ASAP7 blocks do not break; sign-off notes the others
(12,361 in the tile) and does not judge them.

T6 to R6 belong to release 1.1; R5 and R6 are ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of the release commit, and both
pass. T6 ran on the first tile of the packed-array
RTL (commit e5e3d8b); ``rtl`` passed and ``electrical`` failed on two port
buffers, and the run was stopped before its end, since the tile was rebuilt
while it ran; its other columns are not given. T7,
U10 and F4 ran on the working tree just before commit 934cdb1 (T7) or with
its files, V7 on that of 7bc5da3; V6 checked release 1.0's views against
release 1.0's layouts. U10 failed hold at FF by 0.16 ps. V7 gives the ECO's
own counts (SS alone, FF alone), the rest sign-off's or flat timing's.

V8 to V11, F6, T8, U12, F7, R7 and R8 belong to release 1.2; R7 and R8 are
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of its commit, and
both pass. V8 to V10 are trials on
the working tree of the commit named; V9 and V10 give the ECO's own counts.
T8 and U12 ran on the files of the commit named before their records were
committed.

T9 to R11 belong to release 1.3, the 1.125 GHz grade (levels ``rxdsp_tile_1125``
and ``rxdsp_1125``, marked 1125). T9 and T10 ran on the working tree just
before commit 154a3cf, with its files; T9 failed only ``record``, since the
new level had no recorded row. F8 failed hold on ``adc_data[181]``, counted
from a mean that took in the tiles' registers; F9 is the same layout counted
from the top's own registers. U13 and F10 ran on the final layouts with the
files of commit 0c5a9f2. R9 is ``make signoff SIGNOFF_FLAGS=--release`` of the
1.0625 GHz grade on a clean clone (top figures given), and R10 ``make signoff
GRADE=1125 SIGNOFF_FLAGS=--release``, and R11 repeats R9 on the release
commit; all three pass at both levels and reproduce their manifests. A trial top sign-off between them (U13a, ``rebuilt`` failing
on views not yet renewed) is described in the record and not listed.

T11 to R14 belong to release 1.4, the compact derivative (levels
``rxdsp_tile_compact`` and ``rxdsp_compact``, marked cmp). T11 and T12 ran on
the working tree just before the commit named, with its files. T12 shared its
folder with a second sign-off of the same tile started by mistake, so T13
repeated it alone on the same layout. I1 gives sign-off's ``power`` and
``ir`` alone for four grids on the first compact top's routes. U14 failed
``drc`` on 128 markers of M4.W.5 at unused SRAM pins. T14 and U15 ran on the
final layouts with the files of commit db08e49. R12 is ``make signoff
GRADE=compact SIGNOFF_FLAGS=--release`` on a clean clone of the release commit
(top figures given), and passes at both levels. R13 and R14 rebuilt the 1.0625
and 1.125 GHz grades' layouts and deliveries on clean clones of the same
commit, without sign-off, and reproduced ``views/MANIFEST`` and
``views_1125/MANIFEST`` byte for byte.

T15 to R16 belong to release 1.5, the metal-only ECO of both released grades
(levels ``rxdsp_tile_eco1`` and ``rxdsp_eco1``, marked eco, and
``rxdsp_tile_1125_eco1`` and ``rxdsp_1125_eco1``, marked eco2). T15 to U17
ran on the working tree between commits 3e0a253 and 647f75a, with the flow,
ECO and configuration files of commit 3e0a253, and are the levels' first
whole runs; their figures equal T8, U12, T10 and U13. W1 to W4 run ``drc``
alone at one seed on the released and the ECO stream of a level; their DRC
column gives the M4.W.5 markers on each. D1 is the set of further ``drc``
draws of the ECO levels and the compact derivative (``make drc-draws``), of
which the record gives each level's table. R15 and R16 are ``make signoff
SIGNOFF_FLAGS=--release`` (with ``GRADE=1125`` for R16) on clean clones, top
figures given.

B1 to R17 belong to release 1.6, the low-power layout of the 1.0625 GHz
grade (levels ``rxdsp_tile_lp`` and ``rxdsp_lp``, marked lp). B1 and B2 run
sign-off's ``power`` check alone on release 1.2's layouts (the ECO levels),
each with its own folder. L1 to L14 are the levers' trials, on the working
tree with the files of the commit named or the settings that the record
gives: L1 to L3 judged after the clock tree or hold repair by the stage
estimate (WNS and hold from the stage's report), L4 to L7, L11 to L14 by
sign-off's ``power`` check alone on routed layouts (WNS and hold from the ECO's
count on sign-off's extraction), and L8 to L10 stopped at the ECO's count.
F12 to F14 are flat timing and ``make tile-budget`` on the routed pairs. T17
and T18 are the lp tile's whole runs (T18's layout is the release's); U18 ran
on L13's top and was stopped before ``drc`` ended once L14 replaced it. R18
to R20 rebuilt the released grades and the derivative on clean clones,
without sign-off, and reproduced their manifests. D2 is the set of further
``drc`` draws of the lp streams. R17 is ``make signoff GRADE=lp`` on a clean
clone of the release commit.

C1 to R26 belong to release 1.7, the low-power layout as a drop-in for
release 1.5. C1 ran ``scripts/clock_paths.tcl`` on release 1.5's and 1.6's
final tops before any layout of the release. A1 to A5 are the tree stage's
attempts, each a whole lp top in a build folder of its own on the working
tree after the commit named (A5's files are those of fd8d1db): A1 and A2
stopped at the ECO's count (worst setup given), A3 to A5 ran through the
trim (slacks are the trim's own reading on sign-off's extraction). E1 is
``make preroute-check`` (flat timing on the tree stage's netlist with
estimated wires; hold at FF given), F15 flat timing and ``make tile-budget``
on the final layouts. T19 and U20 are the lp levels' whole runs on the files
of commit 8a15d73. R22 to R24 rebuilt the released grades and the derivative
on clean clones, without sign-off, and reproduced their manifests. D3 is the
set of further ``drc`` draws of the 1.5 and 1.4 top streams and the 1.7 top
stream. R21, R25 and R26 are ``make signoff GRADE=lp
SIGNOFF_FLAGS=--release`` on clean clones: R21 stopped after the delivery on
a fault of the target's recipe (fixed in commit 419a1c7), R25 failed at the
drop-in comparison's failing case alone, whose late arrival stayed inside the
window (fixed in 95a61a2), and R26 ran on the release commit.

U21 to U22 belong to release 1.8, which changes no layout. U21 was a whole
run of the delivered lp top with ``--record`` on the working tree after
commit d403821, stopped after its ``exceptions`` check read a constraints
file in the middle of a comment edit. Q1 is ``make signoff-verdict-case``
with its copy of the project root beside the locked set, and M1 ``make
proof-ahb-reset proof-ahb-reset-cases``, both on the files of commit 894b8bc.
M2 ran that proof on five further faults of the slave, two of which survived,
and M3 is the stronger proof on commit 5b91dea, which catches them.
D4 is the set of the last ``drc`` draws owed to the four top streams. R27 to
R30 are ``make signoff SIGNOFF_FLAGS=--release`` for each changed target
(``GRADE`` empty, ``1125``, ``compact`` and ``lp``) on clean clones of the
release commit, two side by side; R27 and R28 give the ECO tops' figures. U22
is the whole run of the delivered lp top with ``--record`` that brought
``signoff.csv`` to the 1.7 layout, on the files of commit 894b8bc.

M4 and G1 to G20 belong to release 1.9. M4 is the AHB reset proof on commit
321b70e. G1 to G12 and G16 are layouts of one design each on clean clones of
the commit named, with ``THREADS=6``: the layout stages, ``make
handoff-views`` and ``make handoff``, then the project's steps of ``make
signoff`` and whole sign-off one level at a time, the tiles with
``--release`` and the tops with ``--record`` (in G9 first without it, where
only ``record`` failed). G3 to G7 were superseded before their tops were
signed off, by the pin tables. G8's top failed the tile budget, and G11's top
its placed-cell goal and the drop-in arrival. G13 rebuilt 1.7's low-power top
on commit 894b8bc to compare its register tree. G14 and G15 were trials of
that tree on a copy of G11's build (clusters of 32 sinks, and cells up to
80 um apart), and G16 takes the second on a clean clone of the commit that
keeps it. G17 to G20 rebuilt every design's layouts and delivery on clean
clones of commit 0968790, without sign-off, and R31 is ``make signoff
GRADE=compact SIGNOFF_FLAGS=--release`` on a clean clone of commit a36e8f9.
The layout figures of G1 and G2 are sign-off's ``slack`` alone.

N1 to N4 follow release 1.9: sign-off's ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` at each top with the snapshot latency bench as
an extra bench, on the working tree with the files of commit fdce150.
