.. ===========================================================================
.. index.rst  Table of runs
.. ===========================================================================

==============
Blois-MRE runs
==============

Each run that decided something has a record beside this table. The global
router's overflow was not written to the logs of runs 1 to 3 (n/a). From run 7
on, global routing runs without -allow_congestion, which stops the stage with
an error while overflow remains, so a routed run had none. Figures are at the
slow corner for setup and the fast corner for hold, with the functional
constraints, as the flow's own reports give them, except sign-off rows, which
give the sign-off command's worst slack over both modes. Cell counts include
tap cells and the eight SRAMs.

=== ======= ====== ============= ====== ====== ======= ======== ===== ======= ======== ==================================
run commit  DEPTH  stage reached WNS ps TNS ps hold ps overflow DRC   cells   util %   decision
=== ======= ====== ============= ====== ====== ======= ======== ===== ======= ======== ==================================
1   33a31bd 16     global route  0.9    0.0    15.0    n/a      n/a   59,331  59.2     DEPTH 12
1   33a31bd 16     detail route  n/a    n/a    n/a     n/a      0     59,331  59.2     route converges on this floorplan
2   33a31bd 16     mutant check  n/a    n/a    n/a     n/a      n/a   n/a     n/a      tile map merge rewritten
3   adb6c0c 12     placement     8.7    0.0    -9.6    n/a      n/a   50,320  54.96    RTL needs no further pipelining
4   af0dce2 12     CI job        n/a    n/a    n/a     n/a      n/a   n/a     n/a      9 min 19 s, inside the 20 min aim
5   adb6c0c 12     clock tree    0.8    0.0    -1.6    n/a      n/a   57,961  58.56    hold buffers 7,329
5   adb6c0c 12     detail route  -2.8   -2.8   15.0    n/a      0     58,165  58.64    grid had no M5 to M8 path
6   0790537 12     final         117.9  0.0    -52.7   n/a      0     58,168  58.6     grid joined by M7 straps
7   101574f 12     clock tree    -9.8   -15.1  10.6    n/a      n/a   58,525  58.23    SRAMs on register leaves
7   d54fd14 12     sign-off      11.3   0.0    8.1     0        0     58,599  58.27    SIGNOFF PASS, old outline
8   7ade31b 12     sign-off      19.8   0.0    -1.1    0        0     58,608  55.92    hold miss on one scan input
8   8449e50 12     hold repair   14.8   0.0    3.9     0        0     58,609  55.92    SIGNOFF PASS, freeze outline
10  d507973 12     long bench    n/a    n/a    n/a     n/a      n/a   n/a     n/a      full frame passes, outside CI
9   f85d7f6 12     clock tree    -4.0   -4.2   12.2    n/a      n/a   58,786  56.28    SRAM drivers, measured balancing
11  6737c6a 12     sign-off      -3.8   -5.9   -0.3    0        0     58,845  56.01    setup, hold, slew missed
11  ee04716 12     sign-off      8.9    0.0    7.1     0        0     58,848  56.01    all but rebuilt pass
11  6737c6a 12     CI job        n/a    n/a    n/a     n/a      n/a   n/a     n/a      11 min 46 s with the new bench steps
12  f9251f5 12     sign-off      8.9    0.0    7.1     0        0     58,848  56.01    clean rebuild, same bytes, PASS
12  9bb223c 12     sign-off      8.9    0.0    7.1     0        0     58,848  56.01    release 1.0, --release passes
12  9bb223c 12     CI job        n/a    n/a    n/a     n/a      n/a   n/a     n/a      13 min 2 s, empty HOME
12  9bb223c 12     repair study  n/a    n/a    n/a     n/a      n/a   n/a     n/a      rebalancing: 36.9 ps, not taken
13  51c41fb 12     ECO reroute   n/a    n/a    n/a     n/a      n/a   58,848  56.01    neighbours only: DRT-1231, all nets
13  51c41fb 12     sign-off      8.8    0.0    9.1     0        0     58,848  56.01    release 1.1 PASS, 0 cells changed
13  cf41fb9 12     CI job        n/a    n/a    n/a     n/a      n/a   n/a     n/a      12 min 47 s, 14 steps with 1.1's
13  d6ebc07 12     sign-off      8.9    0.0    7.1     0        0     58,848  56.01    clean rebuild, 1.0 PASS
13  d6ebc07 12     sign-off      8.8    0.0    9.1     0        0     58,848  56.01    clean rebuild, 1.1 PASS, same bytes
14  1d59e48 12     placement     6.3    0.0    -9.3    n/a      n/a   53,693  53.28    release 1.2 netlist, no region
14  1d59e48 12     placement     8.6    0.0    -9.3    n/a      n/a   53,676  53.29    dividers and file fenced, +10% wire
14  1d59e48 12     placement     -0.1   -0.1   -9.3    n/a      n/a   n/a     n/a      dividers fenced, +6% wire
14  92653f4 12     repair round  34.1   0.0    6.9     0        n/a   57,508  n/a      attempt A: skew 55.1 ps, 56.62 mW
14  188affc 12     repair round  21.4   0.0    3.7     0        n/a   56,654  54.97    attempt B: skew 26.4 ps, 56.35 mW
14  188affc 12     repair round  22.3   0.0    2.3     0        n/a   55,949  n/a      attempt D, no dummy loads: 51.3 ps, 54.79 mW
14  188affc 12     repair round  24.2   0.0    9.4     0        n/a   55,285  n/a      attempt E, 30 sinks a leaf: 30.0 ps, 53.91 mW
14  47132e5 12     CI job        n/a    n/a    n/a     n/a      n/a   n/a     n/a      9 min 30 s, 13 steps, empty HOME
14  f6c8c73 12     repair round  28.6   0.0    4.6     0        n/a   55,314  n/a      attempt F, root buffer: 35.7 ps, 53.92 mW
14  746008a 12     final         n/a    n/a    n/a     0        n/a   n/a     n/a      attempt G, leaves in 25 um: 75.0 ps, stopped
14  36c4fee 12     sign-off      21.4   0.0    3.7     0        0     56,654  54.97    release run: OPEN on power, same bytes as B
14  8174267 12     sign-off      21.4   0.0    3.7     0        0     56,654  54.97    release 1.2 --release: FAIL on power goal
14  7a13caf 12     CI job        n/a    n/a    n/a     n/a      n/a   n/a     n/a      10 min 26 s beside a build, 13 steps
14  8174267 12     sign-off      21.4   0.0    3.7     0        0     56,654  54.97    fresh clone of v1.2: same bytes, OPEN
14  3b5b164 12     sign-off      19.1   0.0    4.1     0        0     56,498  54.78    attempt H, SRAM gates: 44.72 mW, 31.7 ps
14  92f80b6 12     CI job        n/a    n/a    n/a     n/a      n/a   n/a     n/a      8 min 37 s, 15 steps, empty HOME
14  d041638 12     sign-off      18.9   0.0    8.1     0        0     56,595  54.84    release 1.2: PASS, 44.85 mW, 27.7 ps
14  d041638 12     sign-off      18.9   0.0    8.1     0        0     56,595  54.84    fresh clone of v1.2: same bytes, PASS
14  c01806d 12     CI job        n/a    n/a    n/a     n/a      n/a   n/a     n/a      7 min 18 s, 15 steps, empty HOME
15  24304af 12     placement     -120.1 -10027  -9.3    n/a      n/a   56,333  54.36    LVT only at 1.0 ns: divider -120.1 ps
15  3b6d4e0 12     placement     -3.3   -4.6   -9.0    n/a      n/a   55,490  54.92    SRT divider: recurrence +47.4 ps
15  cbdbcd7 12     placement     0.1    0.0    -9.3    n/a      n/a   56,055  54.71    finish in carry word: 7,641.9 um2
15  d601968 12     placement     -76.2  -2088  -9.5    n/a      n/a   55,594  54.48    LVT only, lanes +2 advances: pass
15  c9e5595 12     CI job        n/a    n/a    n/a     n/a      n/a   n/a     n/a      14 min, 20 steps, 4 threads, empty HOME
15  9260fa6 12     sign-off      14.9   0.0    7.8     0        0     59,202  55.60    attempt A: 1.2 RTL at 1.0 GHz, 35.4 ps
15  9f92d9b 12     clock tree    -49.3  n/a    7.8     n/a      n/a   58,659  n/a      attempt C: target 382.8 ps, stopped
15  7a45bd6 12     clock tree    1.1    n/a    7.8     n/a      n/a   n/a     56.87    attempt D: target 405.3 ps, stopped
15  0995bfd 12     sign-off      13.8   0.0    -4.6    0        0     57,897  55.83    attempt E: LVT only, skew 59.2 ps
16  e7902de 12     CI job        n/a    n/a    n/a     n/a      n/a   n/a     n/a      28 min 31 s beside a build, 22 steps
16  77844e1 12     sign-off      22.9   0.0    1.0     0        0     57,910  n/a      equiv fails: restitch rewired u_div2
16  e0979ea 12     sign-off      18.8   0.0    1.8     0        0     57,906  56.27    reset gates, first stages: 29.9 ps skew
17  e110200 12     clock tree    0.1    0.0    8.0     n/a      n/a   n/a     n/a      netlist names clash, stopped in route
17  fddf7f4 12     CI job        n/a    n/a    n/a     n/a      n/a   n/a     n/a      28 min 29 s beside a build, 22 steps
17  fddf7f4 12     sign-off      24.8   0.0    4.2     0        0     58,133  55.96    drop 1.34%, 7,813.2 um2; skew 36.0 ps
18  0fd95e4 12     sign-off      11.1   0.0    8.4     0        0     58,008  55.90    scan_en tree after CTS: skew 33.0
18  bc54102 12     final         9.0    0.0    4.3     0        n/a   n/a     n/a      fresh clone: same bytes to final
18  bce0992 12     CI job        n/a    n/a    n/a     n/a      n/a   n/a     n/a      34 min 57 s beside a build, 22 steps
18  6f1dbe6 12     repair round  11.5   0.0    -2.9    n/a      n/a   n/a     n/a      trial, far leaves moved: hold missed
18  bc54102 12     clock tree    2.4    0.0    7.6     n/a      n/a   n/a     n/a      trial, leaves moved in CTS: target +10.4
18  1ab5259 12     CI job        n/a    n/a    n/a     n/a      n/a   n/a     n/a      33 min 25 s beside a sign-off, 22 steps
=== ======= ====== ============= ====== ====== ======= ======== ===== ======= ======== ==================================
