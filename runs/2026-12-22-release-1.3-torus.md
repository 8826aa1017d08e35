# Full-size cases of release 1.3

Commit c6c94b6's rtl, testbench and model trees, in a separate work tree,
with the commands

    make tb-full-build TB_JOBS=4
    make tb-full-8 TB_JOBS=4
    make tb-full-27 TB_JOBS=2

the last two side by side, on a machine that also ran place and route,
coverage, the netlist smoke test and `.ci/run`. The dense cases write back
2,048 uniformly placed home atoms a node a step without stalls, with R = L/5
(838,861).

| Case | Torus | Latency | Checks | Wall time |
|---|---|---|---|---|
| dense_random_3x3x3 | 3 × 3 × 3, two steps | 96.0 to 103.5 µs | 55 | 2,942 s |
| dense_z_slowest_3x3x3 | 3 × 3 × 3, two steps | 114.6 to 124.0 µs | 55 | 3,017 s |
| dense_random_2x2x2 | 2 × 2 × 2, four steps, snapshot | 96.7 to 102.9 µs | 39 | 2,726 s |
| dense_x_slowest_2x2x2 | 2 × 2 × 2 | 97.2 to 103.5 µs | 37 | 1,898 s |
| dense_z_slowest_2x2x2 | 2 × 2 × 2 | 117.0 to 125.1 µs | 37 | 2,007 s |
| dense_face_last_2x2x2 | 2 × 2 × 2, -x slab last | 97.0 to 102.9 µs | 37 | 2,010 s |
| dense_py_last_2x2x2 | 2 × 2 × 2, +y slab last | 102.5 to 107.4 µs | 37 | 2,064 s |
| dense_pz_last_2x2x2 | 2 × 2 × 2, +z slab last | 116.9 to 125.1 µs | 37 | 2,073 s |
| core_reset_5x1x1 | 5 × 1 × 1 | 5.3 to 200.6 µs | 16 | 814 s |
| home_checksum_5x1x1 | 5 × 1 × 1 | 5.4 to 7.3 µs | 17 | 252 s |

Every case passed every check, every halo of the dense cases was exact and
within the 150 µs bound, and no link of the 3 × 3 × 3 cases counted a CRC
error, a retransmission or a retrain. The latencies equal those of release
1.2 (`runs/2026-12-22-release-1.2-torus.md`), because the link clock
controller acts only at start-up and on a loss of a reference, of LOCK or
of ctrl, and the links come up at the same time after configuration. The
per-axis link record rates were not extracted for this record.

A first start of these runs on d2b0ec6 was stopped when c6c94b6 changed the
controller; its results are not used.
