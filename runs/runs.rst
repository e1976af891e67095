Runs
====

One row for each run that decided something. WNS and TNS are at the slow
corner with 5% OCV and 30 ps of setup uncertainty, hold at the fast corner,
from the flow's own reports unless the row says sign-off. Area is standard
cell area without the SRAMs.

================== ========= ========= ========== ========= ============ ============ ============ ======= ============================
run                level     stage     commit     WNS (ps)  TNS (ps)     hold (ps)    overflow     DRC     area (um2)
================== ========= ========= ========== ========= ============ ============ ============ ======= ============================
cram_replica_place replica   placement b3e0652    +126.7    0            +9.9 at CTS  0            --      1,305 synthesized
cram_alloc_place   alloc     placement b3e0652    +25.8     0            +9.9 at CTS  0            --      3,497 synthesized
cram_top_place     top       groute    f4dd898    -70.4     -548.6       +10.4        261,179      --      1,085 placed
cram_replica_place replica   placement 1bae4cd    +115.4    0            --           --           --      1,305 synthesized
cram_alloc_place   alloc     placement 1bae4cd    +2.7      0            --           --           --      3,497 synthesized
cram_top_place     top       groute    1bae4cd    --        --           --           166,462      --      778 synthesized
cram_top_place     top       placement 6ecc540    -52.5     -166.9       --           --           --      778 synthesized
cram_top_place     top       placement e76a78c    -29.1     -102.6       --           --           --      778 synthesized
cram_replica_route replica   route     220ecda    +80.1     0            +3.9         --           0       1,305 synthesized
cram_replica_place replica   placement 0b81076    +98.8     0            --           --           --      1,462 placed
cram_alloc_place   alloc     placement 0b81076    +4.2      0            --           --           --      3,807 placed
cram_top_route     top       placement 74253eb    +1.7      0            --           --           --      1,232 placed
cram_top_groute    top       groute    9c1b5ea    --        --           --           about 21,000 --      trial, 3 iterations
cram_replica_route replica   sign-off  ee532a5    +22.0     0            +8.3         0            0       1,699.7 routed
cram_alloc_route   alloc     sign-off  0b81076    -10.6     -10.6        +4.9         0            0       4,091.4, before its ECO
cram_top_route     top       CTS       f816676    -4.4      -5.0         +9.9         3,687 gcells --      flow estimate
cram_replica_route replica   sign-off  0cfdbf3    +17.1     0            +8.7         0            0       1,699.9 routed, rebuild
cram_alloc_route   alloc     sign-off  10e8d56    -20.4     -20.4        +10.0        0            0       4,095.3, second ECO round
cram_top_groute    top       groute    7575d3a    --        --           --           10,696       --      trial, 3 iterations
cram_top_route     top       sign-off  c502578    -43.5     -84.8        -57.3        10,494       337 rt  final stage, CTS views
cram_top_groute    top       groute    d66110f    --        --           --           15,128       --      trial 10, clock-tree views
cram_top_groute    top       groute    bee417d    --        --           --           14,976       --      trial 11, narrow M7 straps
clock_budget       top       CTS       dcef8e5    -0.5      -0.5         --           --           --      trial, first pass's views
warp_queue_depth   alloc     synthesis f94ce0b    --        --           --           --           --      3,497 / 4,007 / 4,687 (depth 2/3/4)
b0_layout          alloc B0  sign-off  33a8fde    -60.0     --           --           --           --      first pass's A0, 40 spares
cram_top_groute    top       groute    cf11710    --        --           --           542 / 110    --      trial 13, M7 not halved, 3/30 it.
cram_replica_route replica   sign-off  79bd969    +33.1     0            +9.3         0            0       1,698.8, ECO at cf11710, PASS
cram_alloc_route   alloc     sign-off  79bd969    +2.4      0            +8.4         0            0       4,103.5, ECO at cf11710, PASS
cram_top_route     top       route     79bd969    -14.5     -14.5        -20.4        673          206 rt  routed views, no ECO, timing only
cram_top_groute    top       groute    b3b9f6d    --        --           --           590 / 448    --      runs 14/15, halo 1 / 3 um, 3 it.
cram_top_route     top       final     b3b9f6d    --        --           --           1,096        645 rt  clock root fixed, 5 it.; flow IR 0.67%
cram_top_route     top       sign-off  b3b9f6d    +6.5      0            -55.6        1,096        645 rt  --only timing, ir 1.86%, no ECO
cram_top_groute    top       groute    c74a998    --        --           --           1,065 / 533  --      runs 16/17, register aligned, 3 it.
cram_top_route     top       CTS       14afce2    -72.7     -72.7        +5.7         --           --      budget 13.7 ps off, 30 um clusters
cram_top_route     top       route     14afce2    --        --           --           473          128 rt  r3 edge 7 overflow; lane-pin shorts
cram_top_groute    top       groute    d2ef258    --        --           --           308          --      run 18, register clear of pin band
cram_top_route     top       groute    d2ef258    -70.5     -70.5        +7.5         257          --      register clear of pin band; CTS WNS
cram_top_route     top       route     d2ef258    --        --           --           257          116 rt  lane-pin shorts at the replicas
cram_top_route     top       sign-off  d2ef258    +2.2      0            +7.0         257          107 rt  ECO f884c24; DRC V6 1,496, LVS 17
cram_top_route     top       flat      d2ef258    -21.0     -21.0        -0.6         --           --      skew 103.7 ps SS, insertion 588.7
cram_replica_route replica   sign-off  9129d4e    +37.1     0            +5.4         0            0       1,679.1, lane pins 2 of 3, PASS
cram_alloc_route   alloc     sign-off  9129d4e    +0.0      0            +10.1        0            0       4,119.3, pins 3 apart, PASS
cram_top_groute    top       groute    9129d4e    --        --           --           280 / 346    --      runs 19/20, new lane / both pins, 3 it.
cram_top_route     top       groute    3224ebd    -66.1     -66.1        +10.1        240          --      rebuilt partitions; CTS WNS, 30 it.
cram_top_groute    top       groute    f96d9a7    --        --           --           373 / 886    --      runs 21/22, register below band / east, 3 it.
cram_top_route     top       route     f96d9a7    --        --           --           240          33 rt   rebuilt partitions, 10 DRT iterations
cram_top_route     top       sign-off  f96d9a7    -21.9     -464.5       +13.3        240          30 rt   ECO of f96d9a7; rst_n; LVS 3, IR 1.86%
cram_top_route     top       flat      f96d9a7    -47.9     --           +3.3         --           --      skew 70.5 ps SS, insertion 558.5
b0_layout          alloc B0  sign-off  f96d9a7    -3.1      -5.8         +10.0        --           0       4,119.3, rebuilt A0, tap on QN
b0_layout          alloc B0  sign-off  adc7130    -0.4      -0.4         +9.9         --           7 rt    4,119.3, tap on buffered copy, retry
cram_replica_route replica   sign-off  f042992    +37.1     0            +5.4         0            0       1,678.9, ECO dont-use, PASS
cram_alloc_route   alloc     sign-off  f042992    +0.9      0            +10.0        0            0       4,118.7, ECO dont-use, PASS
b0_layout          alloc B0  sign-off  f042992    +1.0      0            +9.9         --           0       4,118.7, A0 of f042992, PASS
cram_top_groute    top       groute    f042992    --        --           --           0            --      opened abstracts, 17 it.
cram_top_route     top       route     f042992    +4.5      0            -1.3         0            10 rt   --only sign-off before ECO; slew 219
cram_replica_route replica   sign-off  c613967    +37.1     0            +5.4         0            0       1,678.9, rebuilt from committed files, PASS
cram_alloc_route   alloc     sign-off  c613967    +0.9      0            +10.0        0            0       4,118.7, rebuilt from committed files, PASS
b0_layout          alloc B0  sign-off  c613967    +1.0      0            +9.9         --           0       4,118.7, run 7, A0 of c613967, PASS
cram_top_route     top       route     c613967    -1.9      --           +7.8         0            3 rt    route-stage repairs; extracted before ECO
cram_top_route     top       ECO       c613967    +2.8      --           +18.1        0            141 rt  ECO's own extraction; DRT-1231 retry
cram_replica_route replica   sign-off  6e53265    +37.1     0            +5.4         0            0       1,678.9, new machine, PASS
cram_alloc_route   alloc     sign-off  6e53265    +0.9      0            +10.0        0            0       4,118.7, new machine, PASS
b0_layout          alloc B0  sign-off  6e53265    +1.0      0            +9.9         --           0       run 8, XOR clean, PASS
cram_top_route     top       route     6e53265    --        --           --           0            22 rt   margins open in the abstracts
cram_top_route     top       ECO       6e53265    +8.5      --           +8.8         0            4 rt    own extraction; reroute 20 to 4
cram_top_route     top       fix       cdcb8bb    --        --           --           0            0       M7 strip closure, 4 to 0
cram_top_route     top       sign-off  cdcb8bb    +5.3      0            +9.0         0            0       1,558.9, IR 1.86%, PASS
cram_top_route     top       flat      cdcb8bb    -2.8      -2.8         +19.7        --           --      ret_data[985]; skew 78.0 ps SS
cram_top_route     top       ECO       99401e9    +15.2     --           +8.8         0            0       setup margin 25 ps; probe, fix 4 to 0
cram_top_route     top       sign-off  99401e9    +6.1      0            +9.0         0            0       1,558.9, A0 and B0 PASS
cram_top_route     top       flat      99401e9    +0.9      0            +4.2         --           --      skew 78.0 ps SS, FLAT PASS
release_1_0        replica   sign-off  f98c82e    +37.1     0            +5.4         0            0       1,678.9, clean build, PASS
release_1_0        alloc     sign-off  f98c82e    +0.9      0            +10.0        0            0       4,118.7, clean build, PASS
release_1_0        top       route     f98c82e    --        --           --           0            22 rt   ECO 20, reroute 4, fix 0
release_1_0        top       sign-off  f98c82e    +6.1      0            +9.0         0            0       1,558.9, after partitions, PASS
release_1_0        top       flat      f98c82e    +0.9      0            +4.2         --           --      skew 78.0 ps SS, FLAT PASS
release_1_0        alloc B0  sign-off  f98c82e    +0.8      0            +9.9         --           0       reroute 21 to 0, PASS
release_1_0        top       flat B0   f98c82e    +1.0      0            +3.4         --           --      make flat-b0, FLAT PASS
release_1_1        replica   sign-off  089cf06    +37.1     0            +5.4         0            0       1,678.9, as 1.0, PASS
release_1_1        alloc     sign-off  089cf06    +0.9      0            +10.0        0            0       4,118.7, as 1.0, PASS
release_1_1        top       route     089cf06    --        --           --           0            18 rt   ECO 10, 8; round 2 5, 5; fix 0
release_1_1        top       sign-off  089cf06    +8.3      0            +20.0        0            0       1,566.5, ring node mend, PASS
release_1_1        top       flat      089cf06    +0.9      0            +5.3         --           --      skew 71.2 ps SS, FLAT PASS
release_1_1        top       flat B0   089cf06    +1.0      0            +5.3         --           --      make flat-b0, FLAT PASS
release_1_1        alloc B0  sign-off  089cf06    --        --           --           --           --      13 bench runs, design FAIL
release_1_1        alloc B0  sign-off  35305b6    +0.8      0            +9.9         --           0       reroute 21 to 0, PASS
release_1_1        top       sign-off  35305b6    +8.3      0            +20.0        0            0       1,566.5, A0 and B0 PASS
================== ========= ========= ========== ========= ============ ============ ============ ======= ============================
