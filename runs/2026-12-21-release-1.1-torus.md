# Full-size cases of release 1.1

Commit bd2300d, whose rtl, testbench and model trees are those of the
release (the commits after it change the floorplan, the flow's build
register, one planted-fault line number, documents and run records), with
the commands

    make tb-full-build
    make tb-full-27 TB_JOBS=2
    make tb-full-8 TB_JOBS=4

run side by side on one machine that also ran two `make full` runs and a
`make test`. The builds are `tb_top` with 27 and with 8 instances of
`halo_top`, each strapped to its own node number, with its own compute
device model, host PHY and six channel models. The dense cases write back
2,048 uniformly placed home atoms a node a step without stalls, with
R = L/5 (838,861).

## 3 × 3 × 3 torus

Two steps 250 µs apart from 120 µs, in random order (dense_random_3x3x3)
and in cell order with z slowest (dense_z_slowest_3x3x3), with the clocks in
three groups.

    PASS dense_random_3x3x3: 55 passed, 0 failed, 62.1 min, latency 96.0 to 103.5 us over 54 of 54 trailers (27 nodes, 2 steps), bound 150.0 us
    PASS dense_z_slowest_3x3x3: 55 passed, 0 failed, 64.6 min, latency 114.6 to 124.0 us over 54 of 54 trailers (27 nodes, 2 steps), bound 150.0 us

On step 1 the reference model's relay equalled the brute-force search on
all 27 nodes. All 54 trailers of each case were complete and exact (3,171
to 3,428 records a node), every link of every node was up with its peer
ready at 102.4 µs, and none of the 162 links of either case counted a CRC
error, a retransmission, a retrain or a flip.

| Case | Latency, min to max | x faces | y faces | z faces |
|---|---|---|---|---|
| dense_random_3x3x3 | 96.0 to 103.5 µs | 6.10 to 7.39 M/s | 7.50 to 9.38 M/s | 9.83 to 10.15 M/s |
| dense_z_slowest_3x3x3 | 114.6 to 124.0 µs | 6.18 to 7.50 M/s | 8.06 to 9.77 M/s | 10.04 to 10.25 M/s |

The record rates are each face's records over the span from its first to
its last record, for all 162 links and both steps (108 figures for each
axis), so they include gaps in supply. The z faces carry 644 to 770 records
a step and set the pace.

Against release 1.0 (`runs/2026-12-21-release-torus.md`: 95.9 to 103.5 µs
and 114.6 to 124.0 µs) the latencies moved by at most 0.1 µs. The registered
decisions added since then (about a dozen core cycles, 120 ns, worked out
from the RTL) are small against the z faces' link time.

## 2 × 2 × 2 torus and five-node chains

Each 2 × 2 × 2 case runs four steps 250 µs apart, with node 0's whole-halo
snapshot streaming while the steps run.

| Case | Order | Latency | Checks | Wall time |
|---|---|---|---|---|
| dense_random_2x2x2 | random | 96.7 to 102.9 µs | 39 | 45.8 min |
| dense_x_slowest_2x2x2 | cell order, x slowest | 97.2 to 103.5 µs | 37 | 33.6 min |
| dense_z_slowest_2x2x2 | cell order, z slowest | 117.0 to 125.1 µs | 37 | 33.6 min |
| dense_face_last_2x2x2 | -x slab last | 97.0 to 102.9 µs | 37 | 33.4 min |
| dense_py_last_2x2x2 | +y slab last | 102.5 to 107.4 µs | 37 | 33.6 min |
| dense_pz_last_2x2x2 | +z slab last | 116.9 to 125.1 µs | 37 | 33.8 min |
| core_reset_5x1x1 | a core reset in mid-step | 5.3 to 200.6 µs | 16 | 12.6 min |
| home_checksum_5x1x1 | a home checksum fault | 5.4 to 7.3 µs | 17 | 4.3 min |

Every case passed every check. In the dense cases every trailer was
complete and every halo exact. In core_reset_5x1x1 the neighbours of the
node whose core was reset in step 1 sent incomplete trailers, subsets of the
model's halo, at the watchdog time (200.6 µs), as the rules say, and in
home_checksum_5x1x1 the faulted step was flagged. In each 2 × 2 × 2 case
node 0's snapshot of step 1 ended with outcome 0 and all 3,289 records of
the model in 34 datagrams, 503.6 to 522.0 µs after it was requested;
dense_random_2x2x2 also took a snapshot of step 4, all 3,303 records in 35
datagrams after 410.5 µs.

## Not run

The x-slowest and slab-last orders, host snapshots and planted faults do
not run on the 27-node build. The +x, -y and -z slabs written last have no
full-size case.
