# Full-size 3 × 3 × 3 torus at the release

Commit 8d434f2 (RTL of 47618b4, one build for every node with the
node-number straps), command

    make tb-full-27 TB_JOBS=4

The build is `tb_top` with 27 instances of `halo_top`, each strapped to its
own node number, with its own compute device model, host PHY and six channel
models. Every node writes back 2,048 uniformly placed home atoms a step
without stalls, R = L/5 (838,861), two steps 250 µs apart from 120 µs, in
random order (dense_random_3x3x3) and in cell order with z slowest
(dense_z_slowest_3x3x3), with the clocks in three groups
(`clock_groups 3`, see the 27-node torus section of the test plan). The
machine ran the release place and route, the netlist smoke test, coverage
and a CI run at the same time.

## Result

Both cases passed all 55 checks. On step 1 the reference model's relay
equalled the brute-force search on all 27 nodes. All 54 trailers of each
case were complete, and every node's received set equalled the model's
(3,171 to 3,428 records a node) with no duplicate, miss or extra. Every link
of every node was up with its peer ready at 102.3 µs, and no link counted a
CRC error, a retransmission or a retrain.

    PASS dense_random_3x3x3: 55 passed, 0 failed, 71.0 min, latency 95.9 to 103.5 us over 54 of 54 trailers (27 nodes, 2 steps), bound 150.0 us
    PASS dense_z_slowest_3x3x3: 55 passed, 0 failed, 73.5 min, latency 114.6 to 124.0 us over 54 of 54 trailers (27 nodes, 2 steps), bound 150.0 us

| Case | Latency, min to max | x faces | y faces | z faces |
|---|---|---|---|---|
| dense_random_3x3x3 | 95.9 to 103.5 µs | 6.10 to 7.39 M/s | 7.51 to 9.39 M/s | 9.82 to 10.15 M/s |
| dense_z_slowest_3x3x3 | 114.6 to 124.0 µs | 6.18 to 7.50 M/s | 8.06 to 9.77 M/s | 10.01 to 10.26 M/s |

The record rates are each face's records over the span from its first to
its last record, for all 162 links and both steps, so they include gaps in
supply. The z faces carry 644 to 770 records a step and set the pace.

Against the dry run on the RTL of 40eb9f5 (`runs/2026-12-21-torus-3x3x3.md`)
the latencies are within 0.2 µs. The closure changes add at most eight core
cycles (80 ns) to a record's path, a figure worked out from the RTL, which
is small against the z faces' link time.

| Case | 40eb9f5 | 47618b4 |
|---|---|---|
| dense_random_3x3x3 | 95.9 to 103.5 µs | 95.9 to 103.5 µs |
| dense_z_slowest_3x3x3 | 114.4 to 124.1 µs | 114.6 to 124.0 µs |

The Verilator build took 47 min with four jobs (2,369 C++ files, 6.3 GB at
its peak), and the two cases ran side by side in 71 and 74 min.

## Not run

The x-slowest and face-slab-last orders, host snapshots and planted faults
do not run on the 27-node build.
